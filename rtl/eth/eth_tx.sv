// Transmit framer

module eth_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [7:0]  response_data,
  input  logic        response_last,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [10:0] response_length,

  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        frame_pulse
);

  import eth_pkg::*;

  // Take each response into one of two buffers, so the next can arrive while one is sent
  logic [1:0]       slot_full;
  logic [1:0][47:0] slot_mac;
  logic [1:0][31:0] slot_ip;
  logic [1:0][15:0] slot_port;
  logic [1:0][10:0] slot_length;
  logic             fill_slot;
  logic [10:0]      fill_count;
  logic             send_slot;
  logic             send_done;
  logic             fill_done;
  logic             take;

  assign response_ready = !rst && !slot_full[fill_slot];
  assign take = response_valid && response_ready;
  assign fill_done = take && response_last;

  logic [7:0] memory [4096];

  // Drop bytes past the largest payload
  always_ff @(posedge clk) begin
    if (take && fill_count < 11'(PAYLOAD_MAX))
      memory[{fill_slot, fill_count}] <= response_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
      fill_count <= '0;
    end else if (take) begin
      fill_count <= response_last ? '0 : fill_count + 11'(fill_count < 11'(PAYLOAD_MAX));
      if (response_last)
        fill_slot <= !fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      slot_mac[fill_slot] <= response_mac;
      slot_ip[fill_slot] <= response_ip;
      slot_port[fill_slot] <= response_port;
      slot_length[fill_slot] <= fill_count < 11'(PAYLOAD_MAX) ? fill_count + 11'd1 : 11'(PAYLOAD_MAX);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : occupancy
    always_ff @(posedge clk) begin
      if (rst)
        slot_full[slot] <= 1'b0;
      else if (fill_done && fill_slot == slot)
        slot_full[slot] <= 1'b1;
      else if (send_done && send_slot == slot)
        slot_full[slot] <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (fill_done && response_length != fill_count + 11'd1)
      $error("eth_tx: response of %0d bytes announced as %0d", fill_count + 11'd1, response_length);
  end
`endif

  // Hold one ARP reply until the sender is free
  logic        arp_pending;
  logic [47:0] pending_mac;
  logic [31:0] pending_ip;
  logic        start_arp;
  logic        start_udp;

  always_ff @(posedge clk) begin
    if (rst)
      arp_pending <= 1'b0;
    else if (arp_valid)
      arp_pending <= 1'b1;
    else if (start_arp)
      arp_pending <= 1'b0;
    if (arp_valid) begin
      pending_mac <= arp_mac;
      pending_ip <= arp_ip;
    end
  end

  // Frame sequencer
  typedef enum logic [2:0] {
    IDLE,
    SEND_PREAMBLE,
    SEND_BODY,
    SEND_CHECK,
    SEND_GAP
  } state_t;

  state_t      state;
  logic [10:0] index;
  logic [10:0] body_end;
  logic        is_arp;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic [10:0] payload_end;
  logic [15:0] ip_total;
  logic [15:0] udp_total;
  logic [15:0] ip_id;
  logic [10:0] payload_index;

  assign start_arp = state == IDLE && arp_pending;
  assign start_udp = state == IDLE && !arp_pending && slot_full[send_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      send_slot <= 1'b0;
      send_done <= 1'b0;
      ip_id <= '0;
      frame_pulse <= 1'b0;
    end else begin
      send_done <= 1'b0;
      frame_pulse <= 1'b0;
      case (state)
        IDLE: begin
          index <= '0;
          if (start_arp || start_udp)
            state <= SEND_PREAMBLE;
        end
        SEND_PREAMBLE: begin
          index <= index + 11'd1;
          if (index == 11'd7) begin
            index <= '0;
            state <= SEND_BODY;
          end
        end
        SEND_BODY: begin
          index <= index + 11'd1;
          if (index == body_end) begin
            index <= '0;
            state <= SEND_CHECK;
          end
        end
        SEND_CHECK: begin
          index <= index + 11'd1;
          if (index == 11'd3) begin
            index <= '0;
            state <= SEND_GAP;
            frame_pulse <= 1'b1;
            if (!is_arp) begin
              send_done <= 1'b1;
              send_slot <= !send_slot;
              ip_id <= ip_id + 16'd1;
            end
          end
        end
        default: begin
          index <= index + 11'd1;
          if (index == 11'(GAP_BYTES - 1))
            state <= IDLE;
        end
      endcase
    end
  end

  // Latch the destination of the frame being started
  always_ff @(posedge clk) begin
    if (start_arp) begin
      is_arp <= 1'b1;
      dest_mac <= pending_mac;
      dest_ip <= pending_ip;
      dest_port <= '0;
      payload_end <= 11'(HEADER_BYTES);
      ip_total <= '0;
      udp_total <= '0;
      body_end <= 11'(FRAME_MIN - 5);
    end else if (start_udp) begin
      is_arp <= 1'b0;
      dest_mac <= slot_mac[send_slot];
      dest_ip <= slot_ip[send_slot];
      dest_port <= slot_port[send_slot];
      payload_end <= slot_length[send_slot] + 11'(HEADER_BYTES);
      ip_total <= 16'(slot_length[send_slot]) + 16'd28;
      udp_total <= 16'(slot_length[send_slot]) + 16'd8;
      body_end <= slot_length[send_slot] < 11'(FRAME_MIN - 4 - HEADER_BYTES) ? 11'(FRAME_MIN - 5)
                                                                             : slot_length[send_slot] + 11'(HEADER_BYTES - 1);
    end
  end

  // Add the IPv4 header words one a cycle from the frame start, then fold the carries
  logic [3:0]  checksum_step;
  logic [15:0] checksum_word;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum;

  always_ff @(posedge clk) begin
    if (state == IDLE)
      checksum_step <= '0;
    else if (checksum_step != '1)
      checksum_step <= checksum_step + 4'd1;

    case (checksum_step)
      4'd0: checksum_word <= 16'h4500;
      4'd1: checksum_word <= ip_total;
      4'd2: checksum_word <= ip_id;
      4'd3: checksum_word <= 16'h4000;
      4'd4: checksum_word <= {TTL, PROTOCOL_UDP};
      4'd5: checksum_word <= own_ip[31:16];
      4'd6: checksum_word <= own_ip[15:0];
      4'd7: checksum_word <= dest_ip[31:16];
      default: checksum_word <= dest_ip[15:0];
    endcase

    if (checksum_step == 4'd1)
      checksum_sum <= 20'(checksum_word);
    else if (checksum_step <= 4'd9)
      checksum_sum <= checksum_sum + 20'(checksum_word);
    if (checksum_step == 4'd10)
      checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
    if (checksum_step == 4'd11)
      checksum <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
  end

  // Read the payload three bytes ahead of its place on the line, because the block RAM output is slow and gets
  // a register of its own
  logic [7:0] memory_data;
  logic [7:0] payload_byte;

  always_ff @(posedge clk) begin
    if (state != SEND_BODY)
      payload_index <= '0;
    else if (index >= 11'(HEADER_BYTES - 1))
      payload_index <= payload_index + 11'd1;
    memory_data <= memory[{send_slot, payload_index}];
    payload_byte <= memory_data;
  end

  // Pick the header byte and the kind of each byte a cycle ahead of the byte itself
  typedef enum logic [2:0] {
    BYTE_NONE,
    BYTE_PREAMBLE,
    BYTE_SFD,
    BYTE_HEADER,
    BYTE_PAYLOAD,
    BYTE_PAD,
    BYTE_CHECK
  } byte_kind_t;

  logic [0:HEADER_BYTES-1][7:0] header_udp;
  logic [0:HEADER_BYTES-1][7:0] header_arp;
  logic [7:0]                   header_byte;
  byte_kind_t                   kind;

  assign header_udp = {dest_mac, own_mac, TYPE_IPV4,
                       8'h45, 8'h00, ip_total, ip_id, 8'h40, 8'h00, TTL, PROTOCOL_UDP, checksum, own_ip, dest_ip,
                       BUS_PORT, dest_port, udp_total, 16'h0000};
  assign header_arp = {dest_mac, own_mac, TYPE_ARP,
                       16'h0001, TYPE_IPV4, 8'd6, 8'd4, 16'h0002, own_mac, own_ip, dest_mac, dest_ip};

  always_ff @(posedge clk) begin
    if (index < 11'(HEADER_BYTES))
      header_byte <= is_arp ? header_arp[index[5:0]] : header_udp[index[5:0]];
    else
      header_byte <= '0;
    if (rst) begin
      kind <= BYTE_NONE;
    end else begin
      case (state)
        SEND_PREAMBLE:
          if (index == 11'd7)
            kind <= BYTE_SFD;
          else
            kind <= BYTE_PREAMBLE;
        SEND_BODY:
          if (index < 11'(HEADER_BYTES))
            kind <= BYTE_HEADER;
          else if (!is_arp && index < payload_end)
            kind <= BYTE_PAYLOAD;
          else
            kind <= BYTE_PAD;
        SEND_CHECK: kind <= BYTE_CHECK;
        default: kind <= BYTE_NONE;
      endcase
    end
  end

  // Register the byte, then add the frame check on the way to the pins
  typedef enum logic [1:0] {
    TOKEN_IDLE,
    TOKEN_PREAMBLE,
    TOKEN_DATA,
    TOKEN_CHECK
  } token_t;

  token_t     token;
  logic [7:0] token_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      token <= TOKEN_IDLE;
    end else begin
      case (kind)
        BYTE_PREAMBLE, BYTE_SFD: token <= TOKEN_PREAMBLE;
        BYTE_HEADER, BYTE_PAYLOAD, BYTE_PAD: token <= TOKEN_DATA;
        BYTE_CHECK: token <= TOKEN_CHECK;
        default: token <= TOKEN_IDLE;
      endcase
    end
    case (kind)
      BYTE_PREAMBLE: token_byte <= PREAMBLE;
      BYTE_SFD: token_byte <= SFD;
      BYTE_HEADER: token_byte <= header_byte;
      BYTE_PAYLOAD: token_byte <= payload_byte;
      default: token_byte <= '0;
    endcase
  end

  logic [31:0] crc;
  logic [7:0]  line_byte;
  logic        line_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_enable <= 1'b0;
      line_byte <= '0;
    end else begin
      line_enable <= token != TOKEN_IDLE;
      case (token)
        TOKEN_PREAMBLE: begin
          line_byte <= token_byte;
          crc <= '1;
        end
        TOKEN_DATA: begin
          line_byte <= token_byte;
          crc <= crc_step(crc, token_byte);
        end
        TOKEN_CHECK: begin
          line_byte <= ~crc[7:0];
          crc <= {8'h00, crc[31:8]};
        end
        default: line_byte <= '0;
      endcase
    end
  end

  // Drive the pins through output DDR cells, low nibble on the rising edge
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data_out
    ODDRX1F #(.GSR("DISABLED")) oddr (
      .SCLK(clk),
      .RST (rst),
      .D0  (line_byte[bit_index]),
      .D1  (line_byte[bit_index + 4]),
      .Q   (eth_txd[bit_index])
    );
  end

  ODDRX1F #(.GSR("DISABLED")) control_oddr (
    .SCLK(clk),
    .RST (rst),
    .D0  (line_enable),
    .D1  (line_enable),
    .Q   (eth_tx_ctl)
  );

  // Forward the clock edge-aligned with the data, and keep it running through a reset so the PHY sees the
  // frame end
  ODDRX1F #(.GSR("DISABLED")) clock_oddr (
    .SCLK(clk),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (eth_txc)
  );

endmodule
