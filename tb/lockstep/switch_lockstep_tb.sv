// Switch lockstep against the reference

module lockstep_tb;
  import readout_pkg::*;

  localparam int CYCLES = 400000;

  logic clk = 0;
  logic rst = 1;
  always #5 clk = ~clk;

  logic                             desc_valid;
  descriptor_t                      desc;
  logic [CHIPS-1:0][21:0]           fifo_read_data;
  logic [SLOTS-1:0]                 ev_ready;
  logic [SLOTS-1:0]                 sp_ready;

  logic                             desc_ready [2];
  logic [CHIPS-1:0]                 read_enable [2];
  logic [CHIPS-1:0][8:0]            read_address [2];
  logic [CHIPS-1:0][9:0]            free [2];
  logic [SLOTS-1:0]                 ev_valid [2];
  descriptor_t [SLOTS-1:0]          ev [2];
  logic [SLOTS-1:0]                 sp_valid [2];
  sp_t [SLOTS-1:0]                  sp [2];

  switch_reference reference (
    .clk(clk), .rst(rst), .desc_valid(desc_valid), .desc_ready(desc_ready[0]), .desc(desc),
    .fifo_read_enable(read_enable[0]), .fifo_read_address(read_address[0]), .fifo_read_data(fifo_read_data),
    .fifo_free(free[0]), .ev_valid(ev_valid[0]), .ev_ready(ev_ready), .ev(ev[0]),
    .sp_valid(sp_valid[0]), .sp_ready(sp_ready), .sp(sp[0]));

  switch candidate (
    .clk(clk), .rst(rst), .desc_valid(desc_valid), .desc_ready(desc_ready[1]), .desc(desc),
    .fifo_read_enable(read_enable[1]), .fifo_read_address(read_address[1]), .fifo_read_data(fifo_read_data),
    .fifo_free(free[1]), .ev_valid(ev_valid[1]), .ev_ready(ev_ready), .ev(ev[1]),
    .sp_valid(sp_valid[1]), .sp_ready(sp_ready), .sp(sp[1]));

  int mismatches = 0;
  int sps = 0;
  int events = 0;
  logic [15:0] seq = 0;
  logic        took = 0;

  // Drive descriptors in sequence order with random chip counts
  task automatic new_desc();
    desc = '0;
    desc.seq = seq;
    desc.bxid = 12'($urandom);
    desc.close_time = 16'($urandom);
    for (int c = 0; c < CHIPS; c++) begin
      int roll;
      roll = $urandom_range(0, 9);
      desc.chip_count[c*6 +: 6] = roll < 5 ? 6'd0 : roll < 9 ? 6'($urandom_range(1, 4)) : 6'($urandom_range(1, 32));
      desc.chip_start[c*9 +: 9] = 9'($urandom);
    end
  endtask

  initial begin
    desc_valid = 0;
    ev_ready = '0;
    sp_ready = '0;
    fifo_read_data = '0;
    new_desc();
    repeat (4) @(posedge clk);
    rst <= 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      // Present the next descriptor once the last one was taken
      if (took) begin
        seq++;
        new_desc();
      end

      // Randomize the inputs for the next edge
      desc_valid = $urandom_range(0, 3) != 0;
      ev_ready = 8'($urandom);
      sp_ready = 8'($urandom) | 8'($urandom);
      for (int c = 0; c < CHIPS; c++)
        fifo_read_data[c] = 22'($urandom);
      #1;

      // Compare every output
      if (desc_ready[0] !== desc_ready[1] || read_enable[0] !== read_enable[1] || free[0] !== free[1]
          || ev_valid[0] !== ev_valid[1] || sp_valid[0] !== sp_valid[1]) begin
        mismatches++;
        if (mismatches < 10) $display("lockstep: control mismatch at cycle %0d", cycle);
      end
      for (int c = 0; c < CHIPS; c++)
        if (read_enable[0][c] && read_address[0][c] !== read_address[1][c]) begin
          mismatches++;
          if (mismatches < 10) $display("lockstep: address mismatch at cycle %0d chip %0d", cycle, c);
        end
      for (int k = 0; k < SLOTS; k++) begin
        if (sp_valid[0][k] && sp[0][k] !== sp[1][k]) begin
          mismatches++;
          if (mismatches < 10) $display("lockstep: SP mismatch at cycle %0d slot %0d", cycle, k);
        end
        if (ev_valid[0][k] && ev[0][k] !== ev[1][k]) begin
          mismatches++;
          if (mismatches < 10) $display("lockstep: descriptor mismatch at cycle %0d slot %0d", cycle, k);
        end
        if (sp_valid[0][k] && sp_ready[k]) sps++;
        if (ev_valid[0][k] && ev_ready[k]) events++;
      end
      took = desc_valid && desc_ready[0];
      if (cycle % 100000 == 0) $display("lockstep: cycle %0d, %0d events, %0d SPs, %0d mismatches", cycle, events, sps, mismatches);
    end
    $display("lockstep: %0d cycles, %0d events, %0d SPs", CYCLES, events, sps);
    if (mismatches == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed (%0d mismatches)", mismatches);
    $finish;
  end
endmodule
