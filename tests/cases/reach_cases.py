#!/usr/bin/env python3

import sys
from pathlib import Path

# Each case is a plausible way for a run to miss the case that a reach check or a guard of the
# benches looks for: a file of the copy, the lines to find exactly once, and what replaces them.
CASES = {
    # the sweep over the domain reset in test=inject stops at offset 15
    "inject_sweep": ("tb/gbuffer_writer_tests.svh",
                     "    for (int offset = 0; offset < 24; offset++) begin\n"
                     "      rst_n = 0;\n",
                     "    for (int offset = 0; offset < 16; offset++) begin\n"
                     "      rst_n = 0;\n"),

    # L2 is not held while the one-quad blocks are sent, so nothing backs up to the export port
    "export_stall": ("tb/gbuffer_writer_tests.svh",
                     "    preload_tiles('h7C_0000, 74, 2, 6);\n"
                     "    ready_low = 1;\n"
                     "    stalled = 0;\n",
                     "    preload_tiles('h7C_0000, 74, 2, 6);\n"
                     "    stalled = 0;\n"),

    # test=metadata sends the TARGET ahead of the tile whose miss writes back, not behind it
    "target_writeback": ("tb/gbuffer_writer_tests.svh",
                         "      send_tile(0, 261, style_for_class(FORMAT_RGBA8, 1));\n"
                         "      configure(2, FORMAT_RGBA16F, 0, 'h3_0000, 32);\n",
                         "      configure(2, FORMAT_RGBA16F, 0, 'h3_0000, 32);\n"
                         "      send_tile(0, 261, style_for_class(FORMAT_RGBA8, 1));\n"),

    # the banks leave the macro's write mask unconnected, so every read returns an unknown word
    "read_known": ("rtl/bank_ram.v",
                   "    .wmask_in  (ram_wmask),\n",
                   "    .wmask_in  (),\n"),

    # test=bist ends after its self-tests, with no export traffic at all
    "capture": ("tb/gbuffer_writer_tests.svh",
                "    pulse_reset();\n"
                "    for (int t = 0; t < 8; t++)\n"
                "      configure(t, t % 4, t % 2, (t + 1) << 16, 16);\n"
                "    set_metadata_base('h78_0000);\n"
                "    send_random_blocks(12);\n"
                "    flush_and_check(\"after the self-tests\");\n",
                "    pulse_reset();\n"),

    # the same run with no export traffic opens no slot, so no full flag is checked
    "full_flags": ("tb/gbuffer_writer_tests.svh",
                   "    pulse_reset();\n"
                   "    for (int t = 0; t < 8; t++)\n"
                   "      configure(t, t % 4, t % 2, (t + 1) << 16, 16);\n"
                   "    set_metadata_base('h78_0000);\n"
                   "    send_random_blocks(12);\n"
                   "    flush_and_check(\"after the self-tests\");\n",
                   "    pulse_reset();\n"),

    # the same run again, so that no slot is held and no slot address is checked
    "slot_addresses": ("tb/gbuffer_writer_tests.svh",
                       "    pulse_reset();\n"
                       "    for (int t = 0; t < 8; t++)\n"
                       "      configure(t, t % 4, t % 2, (t + 1) << 16, 16);\n"
                       "    set_metadata_base('h78_0000);\n"
                       "    send_random_blocks(12);\n"
                       "    flush_and_check(\"after the self-tests\");\n",
                       "    pulse_reset();\n"),

    # the first reset of test=reset holds L2 until two cycles after rst_n rises, so the second beat
    # never goes out in reset
    "reset_beat": ("tb/gbuffer_writer_tests.svh",
                   "    tick(5);\n"
                   "    ready_low = 0;\n"
                   "    tick(3);\n"
                   "    rst_n = 1;\n",
                   "    tick(8);\n"
                   "    rst_n = 1;\n"
                   "    tick(2);\n"
                   "    ready_low = 0;\n"),

    # test=order puts the raw target on a surface of its own, so no raw block shares an address
    # with an encoder block
    "encoder_slow": ("tb/gbuffer_writer_tests.svh",
                     "    configure(3, FORMAT_RGBA8, 0, 'h3_0000, 32);\n",
                     "    configure(3, FORMAT_RGBA8, 0, 'h5_0000, 32);\n"),
}

if len(sys.argv) != 3 or sys.argv[1] not in CASES:
    sys.exit(f"usage: {Path(sys.argv[0]).name} {'|'.join(CASES)} COPY")
name, folder = sys.argv[1:]
relative, original, changed = CASES[name]

# The edit is made in place, so the repository's own sources are refused.
root = Path(__file__).resolve().parents[2]
path = Path(folder) / relative
if path.resolve().parent in [root / source for source in ("rtl", "tb", "model", "macros")]:
    sys.exit(f"refusing to edit {path}, which is the source and not a copy")

text = path.read_text()
count = text.count(original)
if count != 1:
    first = original.strip().splitlines()[0]
    sys.exit(f"case {name}: the lines from '{first}' are found {count} times in {path}, not once")

path.write_text(text.replace(original, changed))
line = text[:text.index(original)].count("\n") + 1
print(f"case {name}: {path} changed from line {line}")
