// Pipelined minimum search
module minimum_tree #(
  parameter COUNT = 21,
  parameter INDEX_WIDTH = 5
) (
  input                    clock,
  input                    reset_n,
  input                    scan_en,
  input                    in_valid,
  input  [16*COUNT-1:0]    in_sums,
  output                   out_valid,
  output [15:0]            out_sum,
  output [INDEX_WIDTH-1:0] out_index
);

  localparam ENTRY = 16 + INDEX_WIDTH;

  // Count entries per level
  function integer level_count;
    input integer level;
    integer k;
    begin
      level_count = COUNT;
      for (k = 0; k < level; k = k + 1) begin
        level_count = (level_count + 3) / 4;
      end
    end
  endfunction

  function integer level_total;
    input integer count;
    begin
      level_total = 0;
      while (count > 1) begin
        count = (count + 3) / 4;
        level_total = level_total + 1;
      end
    end
  endfunction

  function integer level_offset;
    input integer level;
    integer k;
    begin
      level_offset = 0;
      for (k = 0; k < level; k = k + 1) begin
        level_offset = level_offset + level_count(k);
      end
    end
  endfunction

  localparam LEVELS = level_total(COUNT);
  localparam TOTAL = level_offset(LEVELS + 1);

  wire [ENTRY*TOTAL-1:0] entries;
  reg  [LEVELS:1]        valid_q;
  wire                   tree_clock;

  // Clock levels only while a search is in flight
  wire tree_busy = in_valid | (|valid_q[LEVELS:1]);

  clock_gate u_tree_gate (
    .clock       (clock),
    .enable      (tree_busy),
    .test_enable (scan_en),
    .gated_clock (tree_clock)
  );

  // Tag inputs with their index
  genvar i;
  genvar level;
  generate
    for (i = 0; i < COUNT; i = i + 1) begin : input_g
      assign entries[ENTRY*i +: ENTRY] = {i[INDEX_WIDTH-1:0], in_sums[16*i +: 16]};
    end

    // Reduce groups of four, lower index wins ties
    for (level = 1; level <= LEVELS; level = level + 1) begin : level_g
      for (i = 0; i < level_count(level); i = i + 1) begin : entry_g
        localparam FIRST = level_offset(level - 1) + 4 * i;
        localparam SIZE = (level_count(level - 1) - 4 * i < 4) ? (level_count(level - 1) - 4 * i) : 4;
        reg  [ENTRY-1:0] entry_q;
        wire [ENTRY-1:0] first = entries[ENTRY*FIRST +: ENTRY];
        wire [ENTRY-1:0] low_pair;
        wire [ENTRY-1:0] result;

        if (SIZE >= 2) begin : low_g
          wire [ENTRY-1:0] second = entries[ENTRY*(FIRST+1) +: ENTRY];
          assign low_pair = (second[15:0] < first[15:0]) ? second : first;
        end else begin : low_single_g
          assign low_pair = first;
        end

        if (SIZE == 4) begin : high_g
          wire [ENTRY-1:0] third = entries[ENTRY*(FIRST+2) +: ENTRY];
          wire [ENTRY-1:0] fourth = entries[ENTRY*(FIRST+3) +: ENTRY];
          wire [ENTRY-1:0] high_pair = (fourth[15:0] < third[15:0]) ? fourth : third;
          assign result = (high_pair[15:0] < low_pair[15:0]) ? high_pair : low_pair;
        end else if (SIZE == 3) begin : high_single_g
          wire [ENTRY-1:0] third = entries[ENTRY*(FIRST+2) +: ENTRY];
          assign result = (third[15:0] < low_pair[15:0]) ? third : low_pair;
        end else begin : low_only_g
          assign result = low_pair;
        end

        always @(posedge tree_clock) begin
          entry_q <= result;
        end

        assign entries[ENTRY*(level_offset(level)+i) +: ENTRY] = entry_q;
      end
    end
  endgenerate

  // Track valid through the levels
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= {LEVELS{1'b0}};
    end else begin
      valid_q <= {valid_q[LEVELS-1:1], in_valid};
    end
  end

  assign out_valid = valid_q[LEVELS];
  assign out_sum = entries[ENTRY*level_offset(LEVELS) +: 16];
  assign out_index = entries[ENTRY*level_offset(LEVELS)+16 +: INDEX_WIDTH];

endmodule
