// Lane deskew on alignment symbols

module lane_deskew #(
  parameter int LANES = 3,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic              clk,
  input  logic              clear,
  input  logic [LANES-1:0]  lane_valid,
  input  logic [10:0]       lane_symbol [LANES],
  output logic              column_valid,
  output logic [10:0]       column [LANES],
  output logic              overflow
);

  // Symbols carry {code error, disparity error, k, byte}
  localparam logic [10:0] ALIGN = {2'b00, readout_pkg::SYM_ALIGN};
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [10:0]      head [LANES];
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_align;
  logic [LANES-1:0] full;
  logic [LANES-1:0] pop;
  logic             take_column;
  logic             bonded;

  // Pop columns once bonded, or drop symbols ahead of each lane's alignment symbol.
  // A lane that waits longer than its FIFO for the others gives up its
  // alignment symbol, so the lanes settle on the period that lines up.
  always_comb begin
    take_column = &head_valid && (bonded || &head_align);
    for (int lane = 0; lane < LANES; lane++)
      pop[lane] = take_column || (!bonded && head_valid[lane] && (!head_align[lane] || full[lane]));
  end

  // Lane FIFOs with the head word held in a register
  logic [LANES-1:0] lane_overflow;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    logic [11:0]         memory [DEPTH];
    logic [DEPTH_LOG2:0] write_pointer;
    logic [DEPTH_LOG2:0] read_pointer;
    logic [DEPTH_LOG2:0] stored;
    logic                empty;
    logic                load;
    logic [11:0]         next;
    logic [10:0]         held;
    logic                held_valid;
    logic                held_align;
    logic                crowded;
    logic                lost;

    // Mark alignment symbols on the way in
    always_ff @(posedge clk) begin
      if (lane_valid[lane]) memory[write_pointer[DEPTH_LOG2-1:0]] <= {lane_symbol[lane] == ALIGN, lane_symbol[lane]};
    end

    // Count the stored symbols in a register of their own, so the empty test
    // is a zero test instead of a pointer subtraction in front of the load
    assign next = memory[read_pointer[DEPTH_LOG2-1:0]];
    assign empty = stored == '0;
    assign load = !empty && (!held_valid || pop[lane]);

    // The crowded flag is a cycle late, which only moves the give-up point
    always_ff @(posedge clk) begin
      lost <= 1'b0;
      if (clear) begin
        write_pointer <= '0;
        read_pointer <= '0;
        stored <= '0;
        held_valid <= 1'b0;
        crowded <= 1'b0;
      end else begin
        if (lane_valid[lane]) write_pointer <= write_pointer + 1'b1;
        if (load) read_pointer <= read_pointer + 1'b1;
        case ({lane_valid[lane], load})
          2'b10: stored <= stored + 1'b1;
          2'b01: stored <= stored - 1'b1;
          default: ;
        endcase
        crowded <= stored >= (DEPTH_LOG2 + 1)'(DEPTH - 2);

        // A write into a full memory that is not being read loses a symbol
        lost <= lane_valid[lane] && stored == (DEPTH_LOG2 + 1)'(DEPTH) && !load;
        if (load) begin
          held <= next[10:0];
          held_align <= next[11];
          held_valid <= 1'b1;
        end else if (pop[lane]) begin
          held_valid <= 1'b0;
        end
      end
    end

    assign head[lane] = held;
    assign head_valid[lane] = held_valid;
    assign head_align[lane] = held_align;
    assign full[lane] = crowded;
    assign lane_overflow[lane] = lost;
  end

  always_ff @(posedge clk) begin
    column_valid <= take_column && !clear;
    overflow <= |lane_overflow && !clear;
    for (int lane = 0; lane < LANES; lane++) column[lane] <= head[lane];
    if (clear) bonded <= 1'b0;
    else if (take_column) bonded <= 1'b1;
  end

endmodule
