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
  output logic [LANES-1:0]  column_ee,
  output logic [LANES-1:0]  column_idle,
  output logic              column_code_error,
  output logic              column_disparity_error,
  output logic              column_align_all,
  output logic              column_align_any,
  output logic              overflow
);

  // Symbols carry {code error, disparity error, k, byte}
  localparam logic [10:0] ALIGN = {2'b00, readout_pkg::SYM_ALIGN};
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [10:0]      head [LANES];
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_align;
  logic [LANES-1:0] head_ee;
  logic [LANES-1:0] head_idle;
  logic [LANES-1:0] full;
  logic [LANES-1:0] pop;
  logic             take_column;
  logic             bonded;

  // Pop columns once bonded, or drop symbols ahead of each lane's alignment symbol.
  // A lane that waits longer than its FIFO for the others gives up its
  // alignment symbol, so the lanes settle on the period that lines up.
  // Decide in one cycle and pop in the next, which keeps the heads of all
  // lanes off the pop of each lane. No decision is taken in a cycle that
  // pops, because the heads are about to change. A lane delivers a symbol
  // every 2.5 cycles, so a pop every other cycle keeps up with it.
  logic             popping;
  logic [LANES-1:0] discard;

  assign popping = take_column || |discard;

  always_ff @(posedge clk) begin
    if (clear) begin
      take_column <= 1'b0;
      discard <= '0;
    end else begin
      take_column <= !popping && &head_valid && (bonded || &head_align);
      for (int lane = 0; lane < LANES; lane++)
        discard[lane] <= !popping && !bonded && head_valid[lane] && (!head_align[lane] || full[lane]);
    end
  end

  assign pop = {LANES{take_column}} | discard;

  // Lane FIFOs with the head word held in a register
  logic [LANES-1:0] lane_overflow;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    logic [13:0]         memory [DEPTH];
    logic [DEPTH_LOG2:0] write_pointer;
    logic [DEPTH_LOG2:0] read_pointer;
    logic [DEPTH_LOG2:0] stored;
    logic                empty;
    logic                load;
    logic [13:0]         next;
    logic [10:0]         held;
    logic                held_valid;
    logic                held_align;
    logic                held_ee;
    logic                held_idle;
    logic                crowded;
    logic                lost;

    // Mark alignment, EE and idle symbols on the way in
    always_ff @(posedge clk) begin
      if (lane_valid[lane])
        memory[write_pointer[DEPTH_LOG2-1:0]] <= {lane_symbol[lane][8:0] == readout_pkg::SYM_IDLE,
                                                  lane_symbol[lane][8:0] == readout_pkg::SYM_EE,
                                                  lane_symbol[lane] == ALIGN, lane_symbol[lane]};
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
          held_ee <= next[12];
          held_idle <= next[13];
          held_valid <= 1'b1;
        end else if (pop[lane]) begin
          held_valid <= 1'b0;
        end
      end
    end

    assign head[lane] = held;
    assign head_valid[lane] = held_valid;
    assign head_align[lane] = held_align;
    assign head_ee[lane] = held_ee;
    assign head_idle[lane] = held_idle;
    assign full[lane] = crowded;
    assign lane_overflow[lane] = lost;
  end

  // Gather the error bits of the column
  logic [LANES-1:0] head_code_error;
  logic [LANES-1:0] head_disparity_error;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_code_error[lane] = head[lane][10];
      head_disparity_error[lane] = head[lane][9];
    end
  end

  always_ff @(posedge clk) begin
    column_valid <= take_column && !clear;
    overflow <= |lane_overflow && !clear;
    column_ee <= head_ee;
    column_idle <= head_idle;
    column_code_error <= |head_code_error;
    column_disparity_error <= |head_disparity_error;
    for (int lane = 0; lane < LANES; lane++) column[lane] <= head[lane];
    column_align_all <= &head_align;
    column_align_any <= |head_align;
    if (clear) bonded <= 1'b0;
    else if (take_column) bonded <= 1'b1;
  end

endmodule
