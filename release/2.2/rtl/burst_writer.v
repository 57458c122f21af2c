// Queues raw, compressed and metadata bursts in order and sends them on the L2 write port.
module burst_writer (
  input              clk,
  input              test_enable,           // scan_en or test_mode
  input              rst_n,                 // unit reset, includes por_n
  input              por_n,                 // power-on reset, registered

  // RAW BURSTS
  input              raw_valid,
  output             raw_ready,
  input      [255:0] raw_data,
  input      [27:0]  raw_addr,
  input      [15:0]  raw_strobe,
  input              raw_last,

  // COMPRESSED BURSTS
  input              dcc_valid,
  output             dcc_ready,
  input      [255:0] dcc_data,
  input      [27:0]  dcc_addr,
  input      [15:0]  dcc_strobe,
  input              dcc_last,

  // METADATA BURSTS
  input              md_valid,
  output             md_ready,
  input      [27:0]  md_addr,
  input              md_half,
  input      [23:0]  md_state,
  input      [7:0]   md_held,

  // L2 WRITE PORT
  output reg         l2w_valid,
  input              l2w_ready,
  output reg [27:0]  l2w_addr,
  output reg [255:0] l2w_data,
  output reg [31:0]  l2w_strobe,
  output reg         l2w_last,

  // BIST BUNDLE
  input              bist_en,
  input              bist_clear,
  input      [7:0]   bist_addr,
  input              bist_write,
  input              bist_read,
  input      [1:0]   bist_bg,
  input              bist_inv,
  output     [1:0]   queue_fail             // bit 0 data, bit 1 address
);

  localparam SOURCE_RAW = 2'd0;
  localparam SOURCE_DCC = 2'd1;
  localparam SOURCE_MD  = 2'd2;

  localparam SLOTS = 3'd5;                  // three FIFO entries, next and out

  // Each beat carries one 28-bit side word into the queue: the address on beat 0,
  // the 16 dword strobes of the burst on beat 1.

  // QUEUE POINTERS
  // A beat on the direct path advances both pointers, so bit 0 of a pointer is always the
  // beat index and the side word at an odd entry is always a strobe word.
  reg [6:0] write_pointer;
  reg [6:0] read_pointer;

  wire [6:0] queue_count = write_pointer - read_pointer;
  wire       queue_empty = (queue_count == 7'd0);
  wire       queue_full = queue_count[6];
  wire       second_beat = write_pointer[0];

  // ROUND ROBIN PER BURST
  reg [1:0] owner;
  reg [1:0] pick;

  always @* begin
    case (owner)
      SOURCE_RAW: pick = dcc_valid ? SOURCE_DCC : (md_valid ? SOURCE_MD : SOURCE_RAW);
      SOURCE_DCC: pick = md_valid ? SOURCE_MD : (raw_valid ? SOURCE_RAW : SOURCE_DCC);
      default:    pick = raw_valid ? SOURCE_RAW : (dcc_valid ? SOURCE_DCC : SOURCE_MD);
    endcase
  end

  wire [1:0] source = second_beat ? owner : pick;

  // METADATA BEATS
  reg [255:0] md_dwords;
  integer     target;

  always @* begin
    md_dwords = 256'd0;
    for (target = 0; target < 8; target = target + 1) begin
      md_dwords[32*target +: 3] = md_state[3*target +: 3];
    end
  end

  wire [15:0] md_strobe = md_half ? {md_held, 8'd0} : {8'd0, md_held};

  // BEAT INTO THE QUEUE
  reg         beat_valid;
  reg [255:0] beat_data;
  reg [27:0]  beat_side;

  always @* begin
    case (source)
      SOURCE_RAW: begin
        beat_valid = raw_valid;
        beat_data = raw_data;
        beat_side = second_beat ? {12'd0, raw_strobe} : raw_addr;
      end
      SOURCE_DCC: begin
        beat_valid = dcc_valid;
        beat_data = dcc_data;
        beat_side = second_beat ? {12'd0, dcc_strobe} : dcc_addr;
      end
      default: begin
        beat_valid = md_valid;
        beat_data = (second_beat == md_half) ? md_dwords : 256'd0;
        beat_side = second_beat ? {12'd0, md_strobe} : md_addr;
      end
    endcase
  end

  // DOWNSTREAM SLOTS
  reg [1:0] fifo_count;
  reg       next_valid;
  reg       out_valid;
  reg       read_issued;                    // read request one cycle ago
  reg       read_returning;                 // read data in the wrapper flop this cycle

  wire [2:0] occupancy = {1'b0, fifo_count} + {2'd0, next_valid} + {2'd0, out_valid};
  wire [2:0] committed = occupancy + {2'd0, read_issued} + {2'd0, read_returning};

  // QUEUE ACCESS
  // The direct path is open only while the macro holds no beat and no read is in flight, so a beat
  // never overtakes one in the macro. Otherwise reads go first. A read is issued when the five slots
  // can hold it beside every beat already in them or in flight, even if L2 stops now. The count
  // uses flops only, which keeps l2w_ready away from the macro pins and the source readies.
  // With the macro empty and a read still in flight, new beats wait for the direct path: a beat
  // written to the macro then would return too late and leave the port idle for a cycle.
  wire direct_mode = queue_empty & ~read_issued & ~read_returning;
  wire read_issue = rst_n & ~queue_empty & (committed < SLOTS);
  wire queue_ready = rst_n & (direct_mode | (~queue_empty & ~read_issue & ~queue_full));

  wire beat_accept = beat_valid & queue_ready;
  wire direct_push = beat_accept & direct_mode & (occupancy < SLOTS);
  wire macro_write = beat_accept & ~direct_push;

  assign raw_ready = queue_ready & (source == SOURCE_RAW);
  assign dcc_ready = queue_ready & (source == SOURCE_DCC);
  assign md_ready = queue_ready & (source == SOURCE_MD) & second_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      owner <= SOURCE_RAW;
      read_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      if (beat_accept) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue | direct_push) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (beat_accept & ~second_beat) begin
        owner <= source;
      end
      read_issued <= read_issue;
      read_returning <= read_issued;
    end
  end

  // QUEUE MACROS
  wire        queue_enable = read_issue | macro_write;
  wire [5:0]  queue_address = macro_write ? write_pointer[5:0] : read_pointer[5:0];
  wire [255:0] read_data;
  wire [27:0]  read_side;

  queue_data_ram u_data_queue (
    .clk        (clk),
    .test_enable (test_enable),
    .ce         (queue_enable),
    .we         (macro_write),
    .addr       (queue_address),
    .wdata      (beat_data),
    .rdata      (read_data),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (queue_fail[0])
  );

  queue_addr_ram u_addr_queue (
    .clk        (clk),
    .test_enable (test_enable),
    .ce         (queue_enable),
    .we         (macro_write),
    .addr       (queue_address),
    .wdata      (beat_side),
    .rdata      (read_side),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_bg    (bist_bg),
    .bist_inv   (bist_inv),
    .bist_fail  (queue_fail[1])
  );

  reg issued_beat;
  reg returning_beat;

  always @(posedge clk) begin
    issued_beat <= read_pointer[0];
    returning_beat <= issued_beat;
  end

  // ARRIVING BEAT
  // Read data and the direct path never arrive in one cycle.
  wire         arrival_valid = read_returning | direct_push;
  wire [255:0] arrival_data = read_returning ? read_data : beat_data;
  wire [27:0]  arrival_side = read_returning ? read_side : beat_side;
  wire         arrival_last = read_returning ? returning_beat : second_beat;

  // OUTPUT STAGE MOVES
  wire port_accept = l2w_valid & l2w_ready;
  wire out_free = ~out_valid | port_accept;
  wire out_take = out_free & next_valid;
  wire next_free = ~next_valid | out_take;
  wire fifo_empty = (fifo_count == 2'd0);
  wire next_take = next_free & (~fifo_empty | arrival_valid);
  wire fifo_pop = next_take & ~fifo_empty;
  wire fifo_push = arrival_valid & ~(next_take & fifo_empty);

  // PREFETCH FIFO
  reg [255:0] fifo_data [0:2];
  reg [27:0]  fifo_side [0:2];
  reg [2:0]   fifo_last;
  reg [1:0]   fifo_head;
  reg [1:0]   fifo_tail;

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      end
    end
  end

  // The tail entry is written on every arrival, bypassed or not, so that l2w_ready does not fan out
  // to the FIFO storage. That entry is free, or it is the head that moves to next in this cycle.
  always @(posedge clk) begin
    if (arrival_valid) begin
      fifo_data[fifo_tail] <= arrival_data;
      fifo_side[fifo_tail] <= arrival_side;
      fifo_last[fifo_tail] <= arrival_last;
    end
  end

  reg [255:0] head_data;
  reg [27:0]  head_side;
  reg         head_last;

  always @* begin
    case (fifo_head)
      2'd0: begin
        head_data = fifo_data[0];
        head_side = fifo_side[0];
        head_last = fifo_last[0];
      end
      2'd1: begin
        head_data = fifo_data[1];
        head_side = fifo_side[1];
        head_last = fifo_last[1];
      end
      default: begin
        head_data = fifo_data[2];
        head_side = fifo_side[2];
        head_last = fifo_last[2];
      end
    endcase
  end

  wire [255:0] supply_data = fifo_empty ? arrival_data : head_data;
  wire [27:0]  supply_side = fifo_empty ? arrival_side : head_side;
  wire         supply_last = fifo_empty ? arrival_last : head_last;

  // NEXT BEAT
  reg [255:0] next_data;
  reg [27:0]  next_side;
  reg         next_last;

  always @(posedge clk) begin
    if (next_take) begin
      next_data <= supply_data;
      next_side <= supply_side;
      next_last <= supply_last;
    end
  end

  // OUT BEAT
  // The strobes of beat 0 travel in the side word of beat 1, so they are loaded when
  // beat 1 enters next, which is also the edge at which the burst may start.
  function [31:0] byte_strobes;
    input [7:0] dword_strobes;
    integer dword;
    begin
      for (dword = 0; dword < 8; dword = dword + 1) begin
        byte_strobes[4*dword +: 4] = {4{dword_strobes[dword]}};
      end
    end
  endfunction

  always @(posedge clk) begin
    if (out_take) begin
      l2w_data <= next_data;
    end
    if (out_take & ~next_last) begin
      l2w_addr <= next_side;
    end
    if (next_take & supply_last) begin
      l2w_strobe <= byte_strobes(supply_side[7:0]);
    end else if (out_take & next_last) begin
      l2w_strobe <= byte_strobes(next_side[15:8]);
    end
  end

  // OUTPUT STAGE STATE
  // A burst goes out only with both beats in the stage. Under rst_n alone a burst whose beat 0
  // has been sent keeps beat 1 until L2 takes it, because L2 must never see half a burst.
  wire out_valid_next = out_free ? next_valid : 1'b1;
  wire out_last_next = out_take ? next_last : l2w_last;
  wire next_valid_next = next_take | (next_valid & ~out_take);
  wire finishing = (out_valid & l2w_last & ~port_accept) | (port_accept & ~l2w_last);

  always @(posedge clk) begin
    if (!por_n) begin
      out_valid <= 1'b0;
      next_valid <= 1'b0;
      l2w_valid <= 1'b0;
      l2w_last <= 1'b0;
    end else if (!rst_n) begin
      out_valid <= finishing;
      next_valid <= 1'b0;
      l2w_valid <= finishing;
      l2w_last <= out_last_next;
    end else begin
      out_valid <= out_valid_next;
      next_valid <= next_valid_next;
      l2w_valid <= out_valid_next & (out_last_next | next_valid_next);
      l2w_last <= out_last_next;
    end
  end

endmodule
