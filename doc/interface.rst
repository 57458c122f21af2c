Interface specification
=======================

The G-buffer packing writer takes quad-target exports from the shader arrays on a 512-bit port,
converts each pixel to the storage format of its render target, assembles 256-byte blocks, compresses
the blocks of targets that ask for it, keeps the per-tile compression metadata, and writes everything to
L2 in 64-byte bursts. This document states what is seen at the ports. It is the reference for the
testbench and the reference model, and it wins over every other document on behaviour at the ports.

Ports
-----

All signals are synchronous to the rising edge of ``clk``. Every handshake is valid/ready: a transfer
takes place in a cycle in which both are high, and the sender holds valid and the payload until then.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - Clock, 943 ps in the functional modes, 10 ns in scan shift
   * - rst_n
     - in
     - 1
     - Block reset, synchronous, active low
   * - por_n
     - in
     - 1
     - Power-on reset, synchronous, active low. Held low by the chip from power-up until the clock runs
   * - exp_valid
     - in
     - 1
     - Export packet valid
   * - exp_ready
     - out
     - 1
     - Export packet accepted (a flop output)
   * - exp_kind
     - in
     - 1
     - 0 quad, 1 configuration packet
   * - exp_target
     - in
     - 3
     - Render target index
   * - exp_quad_x, exp_quad_y
     - in
     - 14 each
     - Quad position in quads (pixel x = 2 exp_quad_x, pixel y = 2 exp_quad_y)
   * - exp_pixel_mask
     - in
     - 4
     - Bit p set: pixel p is written
   * - exp_data
     - in
     - 512
     - Four pixels, FP32 RGBA, pixel p in bits 128p+127:128p, R in the low 32 bits, then G, B, A
   * - l2w_valid
     - out
     - 1
     - Write beat valid
   * - l2w_ready
     - in
     - 1
     - L2 accepts the beat
   * - l2w_addr
     - out
     - 28
     - Burst address in 64-byte units, the same on both beats
   * - l2w_data
     - out
     - 256
     - Beat data, byte 0 in bits 7:0
   * - l2w_strobe
     - out
     - 32
     - Byte strobes of the beat
   * - l2w_last
     - out
     - 1
     - High on the second beat of a burst
   * - pwr_dcc_req
     - in
     - 1
     - Power controller requests the DCC domain on
   * - pwr_dcc_ack
     - out
     - 1
     - The DCC domain is on and in use
   * - err_ecc_single
     - out
     - 1
     - One-cycle pulse for each corrected single-bit metadata error
   * - err_ecc_double
     - out
     - 1
     - Sticky: a double-bit metadata error dropped a tile's fields
   * - err_partial_overwrite
     - out
     - 1
     - Sticky: a partial block landed on a block held as compressed
   * - test_mode
     - in
     - 1
     - Test mode: clock gates and clamps open
   * - scan_en
     - in
     - 1
     - Scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8 each
     - Scan chains 0 to 5 in the default domain, 6 and 7 in the DCC domain
   * - bist_start
     - in
     - 1
     - A rising edge starts a memory self-test run
   * - bist_done
     - out
     - 1
     - The last run is complete
   * - bist_fail
     - out
     - 12
     - Per-macro result of the last run: 0 to 7 tile banks, 8 metadata tags, 9 metadata state, 10 burst data queue, 11 burst address queue

The block has one parameter, ``ENCODER_BYTES`` (W), the encoder width in bytes a cycle: 16, 32 or 64.
It changes only the rate of the compressed fill (see Throughput).

Export packets
--------------

A quad (``exp_kind`` = 0) carries four pixels of one render target at quad position (qx, qy). Pixel 0 is
at (2qx, 2qy), pixel 1 at (2qx+1, 2qy), pixel 2 at (2qx, 2qy+1) and pixel 3 at (2qx+1, 2qy+1). Only
the pixels whose mask bit is set are written. A quad with a zero mask is accepted and has no effect,
also while the DCC domain is off.
Quads may arrive in any order and may write a pixel again. Within one block the later write of a pixel
wins.

A configuration packet (``exp_kind`` = 1) carries an opcode in ``exp_data[3:0]``. ``exp_quad_x``,
``exp_quad_y`` and ``exp_pixel_mask`` are ignored, and so are ``exp_target`` for every opcode but
TARGET and the bits of ``exp_data`` outside the opcode and the fields listed below.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields of exp_data
     - Effect
   * - 0
     - TARGET
     - [5:4] format, [8] compression enable, [57:32] surface base in 256-byte units, [76:64] pitch in blocks
     - Sets the record of target ``exp_target``
   * - 1
     - METADATA_BASE
     - [59:32] metadata base in 64-byte units
     - Flushes, then sets the metadata base
   * - 2
     - FLUSH
     - none
     - Writes out every open block and every held metadata field
   * - 3
     - ECC_INJECT
     - [61:32] error mask
     - The next metadata state word written is XORed with the mask
   * - 4 to 15
     - reserved
     - none
     - Accepted, with no effect

After a reset every target has format 0, compression off, base 0 and pitch 0, and the metadata base is 0.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Code
     - Format
     - Bytes a pixel
     - Channels in the stored word
   * - 0
     - RGBA8 UNORM
     - 4
     - R [7:0], G [15:8], B [23:16], A [31:24]
   * - 1
     - RGB10A2 UNORM
     - 4
     - R [9:0], G [19:10], B [29:20], A [31:30]
   * - 2
     - R11G11B10 float
     - 4
     - R [10:0], G [21:11], B [31:22]; alpha is dropped
   * - 3
     - RGBA16 float
     - 8
     - R [15:0], G [31:16], B [47:32], A [63:48]

Every conversion from FP32 rounds to nearest, ties to even.

* UNORM with n bits: NaN, zero and negative inputs give 0; inputs of 1.0 or more, +Inf included, give
  2^n - 1; any other x gives x (2^n - 1) rounded to an integer.
* RGBA16 float is IEEE binary16 with subnormals. A finite result that rounds beyond the largest
  finite value gives infinity of its sign, infinities keep their sign, and a NaN gives 0x7E00 with the
  input's sign bit.
* The 11-bit and 10-bit floats have no sign bit, 5 exponent bits (bias 15) and 6 or 5 mantissa bits,
  with subnormals. Negative inputs, -0 and -Inf give 0. Overflow gives infinity (exponent all ones,
  mantissa 0). A NaN of either sign gives the exponent all ones and the top mantissa bit set (0x7E0
  for 11 bits, 0x3F0 for 10 bits).
* FP32 subnormal inputs are taken at their value.

Blocks and addresses
--------------------

A block is 256 bytes of one target: 8 x 8 pixels in the 4-byte formats, 8 x 4 pixels in RGBA16 float.
Pixel (x, y) belongs to block column bx = x / 8 and block row by = y / 8 (4-byte formats) or y / 4
(RGBA16 float). Within its block it sits at byte offset ((y mod h) 8 + (x mod 8)) b, with block height h
and b bytes a pixel.

The block index is N = by x pitch + bx, taken modulo 2^26, and the block's address is base + N in
256-byte units, also modulo 2^26. The burst address of byte offset o is 4 (base + N) + o / 64 in 64-byte
units, taken modulo 2^28. A block is identified by its target and N, so positions with the same N share
one block.

Block writes
------------

A block is written to L2 when it is closed. It is closed when every pixel is covered, when a
configuration packet, a FLUSH or a power-down closes its target's blocks, or when it is evicted.

The block holds at most 32 blocks at once, open or waiting to be written. At most 24 of them are open.
A quad that needs a new block while 24 are open closes the oldest open block first (the one opened
earliest). A quad that needs a new block while 32 are held waits. Both rules depend only on the order of
the packets, so the same packet stream always closes the same blocks with the same pixels.

A block of a target without compression, or any block while the DCC domain is off, is written raw: each
64-byte part of the block that holds a covered pixel is sent as one burst, with byte strobes on the
covered pixels' bytes only. Parts with no covered pixel are not sent.

A block of a target with compression on is written by the encoder:

* A partially covered block is written raw as above, and its metadata state becomes 0.
* A fully covered block is compressed as described below. If it fits in 64, 128 or 192 bytes it is
  written as 1, 2 or 3 bursts from the block's address, with every strobe set, and its state becomes
  1, 2 or 3. Otherwise it is written as four full bursts, and its state becomes 0.

If a later write touches a block that was closed, a new block is opened for it. It starts empty, so it
is usually partial.

Compressed block format
-----------------------

The block's pixels are taken in storage order, i = 0 to n - 1 (n = 64 for the 4-byte formats, 32 for
RGBA16 float). The channels are those of the format table (C = 3 for R11G11B10 float, else 4), as
unsigned integers of their bit patterns.

For each channel c, min_c and max_c are taken over the block, and k_c is the bit length of
max_c - min_c (0 when they are equal). P is the sum of the k_c. The compressed size is 128 + n P bits,
and the class is the smallest of 1, 2 and 3 whose 512, 1024 or 1536 bits hold it.

The compressed bytes form a bit stream in which bit j is bit j mod 8 of byte j / 8.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 16c+15 : 16c, c = 0 to 3
     - min_c, zero-extended (0 for an absent channel)
   * - 64+8c+4 : 64+8c, c = 0 to 3
     - k_c (0 for an absent channel)
   * - 127 : 96, and bits 7:5 of each k_c byte
     - zero
   * - from 128 + i P
     - pixel i: channel 0 to C - 1, each as value - min_c in k_c bits, least significant bit first
   * - after the last pixel
     - zero, up to the end of the class

Metadata
--------

A tile is a block index N shared by the eight targets. Its metadata holds a 3-bit state for each
target:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - 0
     - Block written uncompressed
   * - 1, 2, 3
     - Block compressed to 64, 128 or 192 bytes
   * - 4 to 6
     - Not used
   * - 7
     - Not held: memory's copy stands

In memory, tile N takes 32 bytes at the metadata base + 32 N bytes, one dword a target (dword t for
target t) with the state in bits 2:0 and zeros above. A metadata write is one burst at burst address
md_base + N / 2 (modulo 2^28), whose beat N mod 2 carries the tile and whose strobes cover the dwords
of the targets whose state is held. The other beat has no strobes. A line with no held field is not
written back.

The block keeps the metadata of 256 tiles in a direct-mapped cache indexed by N mod 256. Each state
word is protected by a Hsiao SEC-DED code, with 6 check bits over the 24 state bits (Combined methods
for SRAM fault tolerance in SoC, thesis abstract, section 1.1, and the Hsiao code that it cites).

* An update of a tile that the cache does not hold allocates its line with every field 7. If the line
  held another tile, that tile's held fields are written back first.
* Each block that the encoder writes updates its tile's field for its target, in the order the blocks
  were closed.
* A partial block of a compression-enabled target that lands on a field that the cache holds with
  state 1, 2 or 3 sets
  err_partial_overwrite. The field still becomes 0. Where the field is not held, the case is not
  detected.
* A single-bit error in a state word is corrected, written back to the macro corrected, and pulses
  err_ecc_single.
* A double-bit error sets every field of that line to 7 (the memory copy stands) and sets
  err_ecc_double. The update or walk then goes on with the line.
* The outcome of an error of three or more bits is free.

The contract with software: while compression is enabled, a block that has been written compressed is
not written again in the same pass. The block has no read path from L2, so it cannot merge a partial
block into a compressed one. Where this is broken, the pixels of the block that the partial write does
not cover are undefined in L2.

Ordering
--------

Packets take effect in the order they are accepted. Where a packet must wait, exp_ready stays low and
every later packet waits behind it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two quads of one new block in consecutive cycles
     - Both land in one block.
   * - A quad that writes pixels already written in its open block
     - The later quad's pixels win.
   * - TARGET for target t while t has open or closed blocks
     - The packet waits until every quad ahead of it has been merged. It then closes t's open blocks and
       waits until t holds no block and the encoder holds no block. Only then does the new record take
       effect. A block therefore never changes format, path or address in flight.
   * - FLUSH
     - Waits until every quad ahead of it has been merged, closes every open block, waits until every
       block has been read out and the encoder and metadata update are idle, then writes back every held
       metadata field and invalidates the cache. It completes when the last metadata burst has entered
       the burst queue. Later packets wait for it.
   * - FLUSH while the DCC domain is off
     - As FLUSH, without the encoder wait and the metadata walk, since the power-down has already
       written back every line.
   * - METADATA_BASE
     - Performs the whole FLUSH first, then loads the new base. No update or write-back of the old
       surface lands in the new one.
   * - ECC_INJECT
     - Waits until every quad ahead of it has been merged, every block of a compression-enabled target
       closed ahead of it has made its update, and the encoder and metadata update are idle. It closes
       nothing and does not walk. It takes effect only if pwr_dcc_req and pwr_dcc_ack were
       both high at the clock edge that accepted it, and any other ECC_INJECT has no effect, even when
       its wait ends after ack has risen. One that takes effect applies its mask to the first state
       word written after it, and only to that word, so a test sends it after a FLUSH to aim it at a
       known update. A later ECC_INJECT that takes effect before a state word has taken an earlier
       one's mask replaces that mask. A mask that no state word has taken by the time ack falls is
       dropped.
   * - ECC_INJECT accepted while the DCC domain is in reset after rst_n with req high
     - Takes effect, since ack stays high through that reset. It waits until the domain is out of
       reset, so its mask lands on the first state word written after it.
   * - ECC_INJECT accepted at the first edge that samples pwr_dcc_req low
     - Has no effect, as for every ECC_INJECT accepted while req is low.
   * - ECC_INJECT accepted before that edge and not yet applied when req falls
     - Takes effect ahead of the power-down, because the drain starts only after it has applied. Its
       mask lands on the first state word that the power-down writes, which is the update of the
       first block that the power-down closes. If the power-down writes no state word, the mask is
       dropped when ack falls.
   * - The same, behind a quad of a compression-enabled target that the power-down holds
     - Keeps its place behind the quad and takes effect with it after the next power-up, so its mask
       lands on the first state word written after that.
   * - ECC_INJECT and the walk of a FLUSH or a power-down
     - The walk sends the held fields to L2 and writes no state word into the metadata memory, so a
       mask never lands on it. A mask that landed on an earlier update shows in the walk as a
       corrected single-bit error (an err_ecc_single pulse), or for a double-bit mask as the line's
       fields reading 7 with err_ecc_double set.
   * - Back-to-back blocks of one tile (different targets) and repeated updates of one field
     - Each update sees every earlier one, at any spacing.
   * - Blocks closed together by one TARGET, FLUSH, METADATA_BASE or power-down
     - Free order among themselves.
   * - L2 writes of different addresses
     - The order is free.
   * - L2 writes of the same bytes
     - Kept in the order the blocks were closed. Metadata bursts of one tile are kept in the order of
       the updates that made them.

Throughput
----------

With l2w_ready high, the block accepts one quad-target a cycle:

* in a raw fill of any format, at any W;
* in a compressed fill whose blocks compress to class 1, 2 or 3, at W = 32 or 64. At W = 16 the
  compressed fill runs at W / 32 quad-targets a cycle.

The exception: a compressed fill of RGBA16 float targets whose blocks do not compress needs 64 data
beats and 2 metadata beats a tile on a port that carries 64, so it runs at most at 64/66 of the export
rate.

The write port sends a beat in every cycle that l2w_ready is high and a whole burst, or the second
beat of a started burst, is queued.

Write port protocol
-------------------

A burst is two beats with one address; l2w_last is high on the second. Once the first beat has been
sent the second follows as soon as L2 is ready, with no other burst between them. A burst starts only
when both beats are in the output stage.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - rst_n low
     - exp_ready is low from the first cycle rst_n is low and stays low until the intake is out of
       reset. Every packet in flight, open block, queue entry and metadata line is discarded and
       every target record returns to its reset value. A burst of which the first beat has been sent
       is finished first, when L2 is ready, and l2w_valid then stays low until the write port is out of
       reset. A first beat that L2 has not taken is withdrawn. The write port acts on a reset one edge
       after the intake, so in the cycle after the first edge that samples rst_n or por_n low it may
       still offer a beat, and L2 may take it. The sticky error flags clear. The power sequencer
       restarts in the state that pwr_dcc_req implies: with req high the DCC domain is reset behind
       closed clamps and ack stays high; with req low the domain is off and ack is low. A change of
       pwr_dcc_req while rst_n or por_n is low is answered at the release, or by a normal power-up
       after it. A reset of one cycle is enough.
   * - por_n low
     - As rst_n, and the write port's output stage clears at once, whatever its state.
   * - First cycle after a reset ends
     - exp_ready rises within 4 cycles after rst_n and por_n are both high, and the first packet then
       accepted is handled as after any idle period.
   * - DCC domain reset (after each power-up)
     - Clears the metadata cache's valid bits and the encoder. Nothing in the default domain changes.
   * - DCC domain reset after rst_n with req high
     - As after a power-up, for 16 cycles. ack stays high meanwhile, so an ECC_INJECT accepted then
       takes effect once the domain is out of reset.

Power handshake
---------------

pwr_dcc_req and pwr_dcc_ack are a four-phase handshake with the chip's power controller, synchronous to
clk. The controller raises VDD_DCC before it raises req, and switches VDD_DCC off only after ack has
fallen.

* Power-down (req falls while ack is high): quads of compression-enabled targets are held; every
  ECC_INJECT that takes effect ahead of the power-down applies; every open block of those targets is
  closed; the encoder drains; the metadata cache writes back every held field and invalidates its
  lines; the clamps close; the domain clock stops; ack falls. Quads of other targets keep flowing
  until a compressed target's quad reaches the head of the stream. Which of the compressed quads
  accepted before, or up to one cycle after, the edge that samples req low are merged before their
  blocks are closed is free. The rest are held in order.
* Off: blocks of targets without compression are written as usual. A quad of a compression-enabled
  target waits at the head of the stream until the domain is back, and everything behind it waits.
* Power-up (req rises while ack is low): the domain clock starts with the domain in reset for 16 cycles,
  the clamps open and ack rises. The metadata cache starts with every line invalid.

Memory self-test
----------------

A rising edge of bist_start, while no run is in progress, starts March C- (Combined methods for SRAM
fault tolerance in SoC, thesis abstract, reference list: the March tests of van de Goor et al.) on all
12 macros at once, with four data backgrounds. bist_done falls when the run starts and rises when it
ends. bist_fail is valid while bist_done is high. The macros have no spare columns, so no repair is
made. A run is started only from an idle block, and the block must be reset with rst_n before it is
used again, since the run overwrites every macro. A rising edge of bist_start while rst_n or por_n is
low starts no run. bist_done is low after reset. Counting the edge that samples bist_start high as edge
0, bist_done falls at edge 1 and rises at edge 10,245. While the DCC domain is off and bist_done is
high, bist_fail bits 8 and 9 read 1, and after a power-up they mean nothing until the next run. In test
mode the clock of the DCC domain runs and its clamps are open whatever pwr_dcc_req is, so a run started
in test mode also tests the two metadata macros while the domain is off, and bits 8 and 9 give their
result.
