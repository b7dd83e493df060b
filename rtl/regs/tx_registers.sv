// Encoder and output link registers

module tx_registers
  import regs_pkg::*;
  import readout_pkg::OUT_LINKS;
#(
  parameter logic [15:0] DEADLINE_RESET = 16'd285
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

  // The access and the encoder's counts come from units placed anywhere on
  // the die, so both are taken into plain registers first and the access is
  // decoded in a second stage. The counts pass the same two stages, which
  // keeps a write and the update of its cycle together.
  localparam int ITEMS = 2 + 4 * OUT_LINKS;
  localparam int ITEM_DEADLINE = 0;
  localparam int ITEM_TRUNCATED = 1;

  // Capture the access
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (rst) access_valid <= 1'b0;
    else access_valid <= reg_valid;
    access_write <= reg_write;
    access_address <= reg_address;
    access_wdata <= reg_wdata;
  end

  // Decode 0x0400, 0x0401, then 0x0410 + 8 m + k for k = 0 to 3
  logic [ITEMS-1:0] hit;

  always_comb begin
    hit = '0;
    if (access_address[15:8] == 8'h04) begin
      hit[ITEM_DEADLINE] = access_address[7:0] == 8'h00;
      hit[ITEM_TRUNCATED] = access_address[7:0] == 8'h01;
      for (int m = 0; m < OUT_LINKS; m++)
        for (int k = 0; k < 4; k++)
          hit[2 + 4 * m + k] = access_address[7:0] == 8'(16 + 8 * m + k);
    end
  end

  logic             decoded_valid;
  logic [ITEMS-1:0] write_strobe;
  logic [ITEMS-1:0] read_select;
  logic             decoded_miss;
  logic [31:0]      decoded_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
      write_strobe <= '0;
      read_select <= '0;
    end else begin
      decoded_valid <= access_valid;
      write_strobe <= access_valid && access_write ? hit : '0;
      read_select <= access_valid && !access_write ? hit : '0;
    end
    decoded_miss <= hit == '0;
    decoded_wdata <= access_wdata;
  end

  // Delay the counts to the decoded access
  logic [OUT_LINKS-1:0]       truncated_taken, event_taken, frame_taken;
  logic [OUT_LINKS-1:0][1:0]  word_taken;
  logic [OUT_LINKS-1:0][15:0] backlog_taken;
  logic [3:0]                 truncated_step;
  logic [OUT_LINKS-1:0]       event_step, frame_step;
  logic [OUT_LINKS-1:0][1:0]  word_delayed;
  logic [OUT_LINKS-1:0][15:0] backlog_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      truncated_taken <= '0;
      event_taken <= '0;
      frame_taken <= '0;
      word_taken <= '0;
      truncated_step <= '0;
      event_step <= '0;
      frame_step <= '0;
      word_delayed <= '0;
    end else begin
      truncated_taken <= truncated_pulse;
      event_taken <= event_pulse;
      frame_taken <= frame_pulse;
      word_taken <= word_step;
      truncated_step <= 4'($countones(truncated_taken));
      event_step <= event_taken;
      frame_step <= frame_taken;
      word_delayed <= word_taken;
    end
    backlog_taken <= backlog;
    backlog_delayed <= backlog_taken;
  end

  // Deadline, kept to the encoder's 16 bits
  always_ff @(posedge clk) begin
    if (rst)
      deadline <= DEADLINE_RESET;
    else if (write_strobe[ITEM_DEADLINE])
      deadline <= decoded_wdata[15:0];
  end

  // Counters and backlog maxima
  logic [31:0]                truncated_events;
  logic [OUT_LINKS-1:0][31:0] out_events;
  logic [OUT_LINKS-1:0][31:0] out_words;
  logic [OUT_LINKS-1:0][31:0] out_frames;
  logic [OUT_LINKS-1:0][31:0] backlog_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      truncated_events <= '0;
      out_events <= '0;
      out_words <= '0;
      out_frames <= '0;
      backlog_max <= '0;
    end else begin
      truncated_events <= counter_next(truncated_events, write_strobe[ITEM_TRUNCATED], decoded_wdata,
                                       truncated_step);
      for (int m = 0; m < OUT_LINKS; m++) begin
        out_events[m] <= counter_next(out_events[m], write_strobe[2 + 4 * m], decoded_wdata, 4'(event_step[m]));
        out_words[m] <= counter_next(out_words[m], write_strobe[3 + 4 * m], decoded_wdata, 4'(word_delayed[m]));
        out_frames[m] <= counter_next(out_frames[m], write_strobe[4 + 4 * m], decoded_wdata, 4'(frame_step[m]));

        // Keep the larger of the held or written value and the backlog now
        if (write_strobe[5 + 4 * m])
          backlog_max[m] <= (decoded_wdata > 32'(backlog_delayed[m])) ? decoded_wdata : 32'(backlog_delayed[m]);
        else if (32'(backlog_delayed[m]) > backlog_max[m])
          backlog_max[m] <= 32'(backlog_delayed[m]);
      end
    end
  end

  // Keep a copy of the deadline for reads
  // The deadline feeds both encoders, so a read of it from the same register pulled the read multiplexer
  // across the die (worst tx path of the twelfth full run). The copy is kept apart from the original in synthesis.
  (* keep *) logic [15:0] deadline_read;

  always_ff @(posedge clk) begin
    if (rst)
      deadline_read <= DEADLINE_RESET;
    else if (write_strobe[ITEM_DEADLINE])
      deadline_read <= decoded_wdata[15:0];
  end

  // Select the value read, one group per link and one for the rest
  logic                         selected_valid;
  logic                         selected_miss;
  logic [OUT_LINKS:0][31:0]     selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_valid <= 1'b0;
      selected_miss <= 1'b0;
      selected <= '0;
    end else begin
      selected_valid <= decoded_valid;
      selected_miss <= decoded_valid && decoded_miss;
      selected <= '0;
      if (read_select[ITEM_DEADLINE])
        selected[OUT_LINKS] <= {16'd0, deadline_read};
      if (read_select[ITEM_TRUNCATED])
        selected[OUT_LINKS] <= truncated_events;
      for (int m = 0; m < OUT_LINKS; m++) begin
        if (read_select[2 + 4 * m]) selected[m] <= out_events[m];
        if (read_select[3 + 4 * m]) selected[m] <= out_words[m];
        if (read_select[4 + 4 * m]) selected[m] <= out_frames[m];
        if (read_select[5 + 4 * m]) selected[m] <= backlog_max[m];
      end
    end
  end

  logic [31:0] selected_any;

  always_comb begin
    selected_any = '0;
    for (int group = 0; group <= OUT_LINKS; group++)
      selected_any = selected_any | selected[group];
  end

  // Answer two cycles after the decode
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
    end else begin
      reg_done <= selected_valid;
      reg_status <= selected_miss ? STATUS_NO_REGISTER : STATUS_OK;
      reg_rdata <= selected_any;
    end
  end

endmodule
