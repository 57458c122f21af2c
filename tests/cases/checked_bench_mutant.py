#!/usr/bin/env python3

import sys
from pathlib import Path

MUTANTS = {
    "26": ("dcc_domain.v",
           "    assign busy = encoder_busy || metadata_busy;",
           "    assign busy = encoder_busy || 1'b0;"),
    "27": ("tile_encoder_reader.v",
           "  assign read_enable = start | step | (own & flight_valid & ~capture);",
           "  assign read_enable = 1'b1;"),
    "95": ("export_intake.v",
           "    wire capture_ecc = capture_payload[548] & capture_payload[547] & (capture_payload[3:0] == 4'd3);",
           "    wire capture_ecc = 1'b1 & capture_payload[547] & (capture_payload[3:0] == 4'd3);"),

    # clock gating of release 2.0
    "25": ("queue_addr_ram.v",
           "    read_done <= ram_ce & ~ram_we;",
           "    read_done <= 1'b1;"),
    "102": ("bank_ram.v",
            "    read_done <= ram_ren;",
            "    read_done <= 1'b1;"),
    "bank_read": ("bank_ram.v",
                  "    read_done <= ram_ren;",
                  "    read_done <= 1'b0;"),
    "metadata_read": ("meta_ram.v",
                      "    read_done <= ram_ce & ~ram_we;",
                      "    read_done <= 1'b0;"),
    "data_queue_read": ("queue_data_ram.v",
                        "    read_done <= ram_ce & ~ram_we;",
                        "    read_done <= 1'b0;"),
    "address_queue_read": ("queue_addr_ram.v",
                           "    read_done <= ram_ce & ~ram_we;",
                           "    read_done <= ram_ce & ram_we;"),
    "capture_on_accept": ("export_intake.v",
                          "        if (exp_valid) begin",
                          "        if (exp_valid & exp_ready) begin"),
    "stale_head": ("target_config.v",
                   "    wire head_packet = in_valid & in_kind & ~hold;",
                   "    wire head_packet = in_kind & ~hold;"),
    "full_flag": ("tile_assembly.v",
                  "          slot_full[g] <= write_slot[g] & (alloc_slot[g] ? quad_full : &(slot_cov[64*g +: 64] | quad_cov));",
                  "          slot_full[g] <= write_slot[g] & (alloc_slot[g] ? quad_full : &slot_cov[64*g +: 64]);"),
    "slot_address": ("tile_assembly.v",
                     "          slot_addr[26*g +: 26] <= a_addr;",
                     "          if (g != 10)\n            slot_addr[26*g +: 26] <= a_addr;"),
    "domain_order": ("tile_assembly.v",
                     "  assign track_hit = |track_same;",
                     "  assign track_hit = 1'b0;"),
    "read_gate": ("bank_ram.v",
                  "    .enable      (ram_ren),",
                  "    .enable      (ren),"),
    "metadata_gate": ("meta_ram.v",
                      "    .enable      (ram_ce),",
                      "    .enable      (ce),"),
}

if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
    sys.exit(f"usage: {Path(sys.argv[0]).name} {'|'.join(MUTANTS)} RTL_COPY")
number, folder = sys.argv[1:]
name, original, mutated = MUTANTS[number]

# The edit is made in place, so the repository's own rtl/ is refused.
path = Path(folder) / name
if path.resolve().parent == (Path(__file__).resolve().parents[2] / "rtl"):
    sys.exit(f"refusing to edit {path}, which is the source and not a copy")

lines = path.read_text().splitlines(keepends=True)
found = [index for index, line in enumerate(lines) if line.rstrip("\n") == original]
if len(found) != 1:
    sys.exit(f"mutant {number}: the line to change is found {len(found)} times in {path}, not once: {original.strip()}")

lines[found[0]] = mutated + "\n"
path.write_text("".join(lines))
print(f"mutant {number}: {path} line {found[0] + 1} is now '{mutated.strip()}'")
