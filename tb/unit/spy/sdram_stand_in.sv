// SDRAM stand-in for the spy testbench

`timescale 1ns / 1ps

module sdram_stand_in #(
  parameter real INIT_WAIT = 100000.0,
  parameter real OUTPUT_DELAY = 9.5,
  parameter int  T_RCD = 3,
  parameter int  T_RP = 3,
  parameter int  T_RAS = 6,
  parameter int  T_RC = 9,
  parameter int  T_RFC = 15,
  parameter int  T_WR = 2,
  parameter int  T_MRD = 2,
  parameter real T_REFI = 7812.5,
  parameter int  REFRESH_POSTPONE = 8
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq
);

  localparam logic [12:0] MODE_EXPECTED = 13'h037;

  logic [31:0] memory [int];
  int          errors = 0;
  longint      cycle = 0;
  longint      words_written = 0;
  longint      words_read = 0;
  longint      refreshes = 0;
  real         first_edge = -1.0;
  real         ready_time = 0.0;
  int          init_step = 0;

  longint last_active = -1000;
  longint last_precharge = -1000;
  longint last_refresh = -1000;
  longint last_write = -1000;
  longint last_mode = -1000;

  bit  row_open [4];
  int  open_row [4];
  bit  burst_write = 1'b0;
  bit  burst_read = 1'b0;
  int  burst_bank;
  int  burst_column;

  logic [31:0] output_at [longint];
  logic [31:0] drive_value = '0;
  bit          drive_enable = 1'b0;

  assign dq = drive_enable ? drive_value : 'z;

  function automatic int word_index(input int bank, input int row, input int column);
    return (bank << 22) | (row << 9) | column;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("sdram_stand_in: %s at %0t", message, $realtime);
  endtask

  task automatic need(input longint since, input int limit, input string rule);
    if (cycle - since < limit)
      fail($sformatf("%s: %0d cycles, %0d needed", rule, cycle - since, limit));
  endtask

  // Output the word of a read two edges after its edge, the round trip included
  task automatic drive_after(input bit enable, input logic [31:0] value);
    #(OUTPUT_DELAY);
    drive_enable = enable;
    drive_value = value;
  endtask

  always @(posedge clk) begin
    logic [2:0]  code;
    bit          any_open;
    logic [31:0] output_word;
    bit          output_enable;

    cycle++;
    if (first_edge < 0.0)
      first_edge = $realtime;
    code = (cs_n || !cke) ? 3'b111 : {ras_n, cas_n, we_n};
    any_open = row_open[0] || row_open[1] || row_open[2] || row_open[3];

    // Check the bus against our own drive
    if (drive_enable && dq !== drive_value)
      fail("contention on dq");

    // Move a running burst on unless this command ends it
    if (code inside {3'b100, 3'b101, 3'b110, 3'b010}) begin
      burst_write = 1'b0;
      burst_read = 1'b0;
    end else if (burst_write) begin
      burst_column = (burst_column + 1) % 512;
      if (dqm == 4'h0) begin
        memory[word_index(burst_bank, open_row[burst_bank], burst_column)] = dq;
        words_written++;
        if ($isunknown(dq))
          fail("unknown write data");
      end
      last_write = cycle;
    end else if (burst_read) begin
      burst_column = (burst_column + 1) % 512;
      output_at[cycle + 2] = memory.exists(word_index(burst_bank, open_row[burst_bank], burst_column))
                             ? memory[word_index(burst_bank, open_row[burst_bank], burst_column)] : 32'hDEAD_BEEF;
      words_read++;
    end

    if (code != 3'b111 && $realtime - first_edge < INIT_WAIT)
      fail("command inside the power-up wait");

    case (code)
      3'b011: begin
        if (init_step != 4)
          fail("ACTIVE before the mode register");
        if (row_open[ba])
          fail("ACTIVE on an open bank");
        need(last_precharge, T_RP, "tRP");
        need(last_active, T_RC, "tRC");
        need(last_refresh, T_RFC, "tRFC");
        need(last_mode, T_MRD, "tMRD");
        row_open[ba] = 1'b1;
        open_row[ba] = a;
        last_active = cycle;
      end

      3'b100, 3'b101: begin
        if (!row_open[ba])
          fail("READ or WRITE on a closed bank");
        if (a[10])
          fail("auto precharge is not used");
        need(last_active, T_RCD, "tRCD");
        burst_bank = ba;
        burst_column = a[8:0];
        if (code == 3'b100) begin
          burst_write = 1'b1;
          if (dqm == 4'h0) begin
            memory[word_index(ba, open_row[ba], a[8:0])] = dq;
            words_written++;
            if ($isunknown(dq))
              fail("unknown write data");
          end
          last_write = cycle;
        end else begin
          burst_read = 1'b1;
          output_at[cycle + 2] = memory.exists(word_index(ba, open_row[ba], a[8:0]))
                                 ? memory[word_index(ba, open_row[ba], a[8:0])] : 32'hDEAD_BEEF;
          words_read++;
        end
      end

      3'b010: begin
        if (!a[10])
          fail("single-bank precharge is not used");
        if (any_open)
          need(last_active, T_RAS, "tRAS");
        need(last_write, T_WR, "tWR");
        row_open = '{default: 1'b0};
        last_precharge = cycle;
        if (init_step == 0)
          init_step = 1;
      end

      3'b001: begin
        if (any_open)
          fail("REFRESH with an open row");
        if (init_step == 0)
          fail("REFRESH before PRECHARGE ALL");
        need(last_precharge, T_RP, "tRP before REFRESH");
        need(last_refresh, T_RFC, "tRFC");
        last_refresh = cycle;
        if (init_step inside {1, 2})
          init_step++;
        else
          refreshes++;
      end

      3'b000: begin
        if (init_step < 3)
          fail("LOAD MODE REGISTER out of order");
        if (any_open)
          fail("LOAD MODE REGISTER with an open row");
        if (a != MODE_EXPECTED || ba != 2'b00)
          fail($sformatf("mode word %h", a));
        need(last_refresh, T_RFC, "tRFC before LOAD MODE REGISTER");
        last_mode = cycle;
        init_step = 4;
        ready_time = $realtime;
      end

      default: ;
    endcase

    // Count the refreshes owed
    if (init_step == 4 && ($realtime - ready_time) / T_REFI - real'(refreshes) > real'(REFRESH_POSTPONE + 1))
      fail("refresh rate");

    // Take the word before the fork, which runs after the entry is deleted
    if (output_at.exists(cycle)) begin
      output_word = output_at[cycle];
      output_enable = 1'b1;
      output_at.delete(cycle);
    end else begin
      output_word = '0;
      output_enable = 1'b0;
    end
    fork
      automatic logic [31:0] word_now = output_word;
      automatic bit enable_now = output_enable;
      drive_after(enable_now, word_now);
    join_none
  end

endmodule
