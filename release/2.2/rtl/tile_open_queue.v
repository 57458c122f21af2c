// Open tile slots in allocation order, oldest at the head.
module tile_open_queue (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       remove_head,
  input  wire       remove_match,
  input  wire [4:0] remove_index,
  input  wire       push,
  input  wire [4:0] push_index,
  output wire [4:0] head,
  output wire [4:0] count
);

  localparam DEPTH = 24;

  reg [5*DEPTH-1:0] entry;
  reg [4:0]         used;

  // REMOVAL POSITION
  // Slot numbers in the queue are unique, so at most one entry matches.
  wire [DEPTH-1:0] match;
  reg  [DEPTH-1:0] after_match;
  wire [DEPTH-1:0] shift;
  wire             removing = remove_head | remove_match;
  integer j;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : position
      assign match[i] = entry[5*i +: 5] == remove_index;
    end
  endgenerate

  always @(*) begin
    after_match[0] = match[0];
    for (j = 1; j < DEPTH; j = j + 1)
      after_match[j] = after_match[j-1] | match[j];
  end

  assign shift = {DEPTH{remove_head}} | ({DEPTH{remove_match}} & after_match);

  // COMPACT AND APPEND
  // Both places for the new entry are decoded ahead of the late removal.
  wire [4:0]         used_less = used - 5'd1;
  wire [5*DEPTH-1:0] entry_down = {5'd0, entry[5*DEPTH-1:5]};
  reg  [DEPTH-1:0]   at_used;
  reg  [DEPTH-1:0]   at_used_less;
  reg  [5*DEPTH-1:0] entry_next;
  integer k;

  always @(*) begin
    for (k = 0; k < DEPTH; k = k + 1) begin
      at_used[k] = used == k[4:0];
      at_used_less[k] = used_less == k[4:0];
    end
  end

  wire [DEPTH-1:0] append = {DEPTH{push}} & (removing ? at_used_less : at_used);

  always @(*) begin
    for (k = 0; k < DEPTH; k = k + 1) begin
      if (append[k])
        entry_next[5*k +: 5] = push_index;
      else if (shift[k])
        entry_next[5*k +: 5] = entry_down[5*k +: 5];
      else
        entry_next[5*k +: 5] = entry[5*k +: 5];
    end
  end

  always @(posedge clk) begin
    entry <= entry_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      used <= 5'd0;
    else if (push && !removing)
      used <= used + 5'd1;
    else if (removing && !push)
      used <= used - 5'd1;
  end

  assign head = entry[4:0];
  assign count = used;

endmodule
