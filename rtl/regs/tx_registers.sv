// Encoder and output link registers

module tx_registers
  import regs_pkg::*;
  import readout_pkg::OUT_LINKS;
#(
  parameter logic [15:0] DEADLINE_RESET = 16'd286
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [15:0]               reg_address,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_done,
  output logic [2:0]                reg_status,
  output logic [31:0]               reg_rdata,

  output logic [15:0]               deadline,
  input  logic [OUT_LINKS-1:0]      truncated_pulse,
  input  logic [OUT_LINKS-1:0]      event_pulse,
  input  logic [OUT_LINKS-1:0][1:0] word_step,
  input  logic [OUT_LINKS-1:0]      frame_pulse,
  input  logic [OUT_LINKS-1:0][15:0] backlog
);

  // Decode the access: 0x0400, 0x0401, then 0x0410 + 8 m + k for k = 0 to 3
  logic [7:0] index;
  logic       is_deadline;
  logic       is_truncated;
  logic       is_link;
  logic       link;
  logic [1:0] item;
  logic       in_range;
  logic       writing;

  assign index = reg_address[7:0];
  assign is_deadline = index == 8'h00;
  assign is_truncated = index == 8'h01;
  assign link = index[3];
  assign item = index[1:0];
  assign is_link = index[7:4] == 4'h1 && index[2] == 1'b0 && int'(link) < OUT_LINKS;
  assign in_range = reg_address[15:8] == 8'h04 && (is_deadline || is_truncated || is_link);
  assign writing = reg_valid && reg_write && in_range;

  // Deadline, kept to the encoder's 16 bits
  always_ff @(posedge clk) begin
    if (rst)
      deadline <= DEADLINE_RESET;
    else if (writing && is_deadline)
      deadline <= reg_wdata[15:0];
  end

  // Counters and backlog maxima
  logic [31:0]                  truncated_events;
  logic [OUT_LINKS-1:0][31:0]   out_events;
  logic [OUT_LINKS-1:0][31:0]   out_words;
  logic [OUT_LINKS-1:0][31:0]   out_frames;
  logic [OUT_LINKS-1:0][31:0]   backlog_max;
  logic [3:0]                   truncated_step;

  always_comb begin
    truncated_step = '0;
    for (int m = 0; m < OUT_LINKS; m++)
      truncated_step = truncated_step + 4'(truncated_pulse[m]);
  end

  function automatic logic link_write(input int m, input logic [1:0] register);
    return writing && is_link && int'(link) == m && item == register;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      truncated_events <= '0;
      out_events <= '0;
      out_words <= '0;
      out_frames <= '0;
      backlog_max <= '0;
    end else begin
      truncated_events <= counter_next(truncated_events, writing && is_truncated, reg_wdata, truncated_step);
      for (int m = 0; m < OUT_LINKS; m++) begin
        out_events[m] <= counter_next(out_events[m], link_write(m, 2'd0), reg_wdata, 4'(event_pulse[m]));
        out_words[m] <= counter_next(out_words[m], link_write(m, 2'd1), reg_wdata, 4'(word_step[m]));
        out_frames[m] <= counter_next(out_frames[m], link_write(m, 2'd2), reg_wdata, 4'(frame_pulse[m]));

        // Keep the larger of the held or written value and the backlog now
        if (link_write(m, 2'd3))
          backlog_max[m] <= (reg_wdata > 32'(backlog[m])) ? reg_wdata : 32'(backlog[m]);
        else if (32'(backlog[m]) > backlog_max[m])
          backlog_max[m] <= 32'(backlog[m]);
      end
    end
  end

  // Answer in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
    end else begin
      reg_done <= reg_valid;
      reg_status <= reg_valid && !in_range ? STATUS_NO_REGISTER : STATUS_OK;
      reg_rdata <= '0;
      if (reg_valid && !reg_write && in_range) begin
        if (is_deadline)
          reg_rdata <= {16'd0, deadline};
        else if (is_truncated)
          reg_rdata <= truncated_events;
        else
          case (item)
            2'd0: reg_rdata <= out_events[link];
            2'd1: reg_rdata <= out_words[link];
            2'd2: reg_rdata <= out_frames[link];
            default: reg_rdata <= backlog_max[link];
          endcase
      end
    end
  end

endmodule
