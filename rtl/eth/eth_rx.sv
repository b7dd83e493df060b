// Receive frame parser

module eth_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_first,
  input  logic        byte_last,
  input  logic        byte_error,

  output logic        payload_begin,
  output logic        payload_write,
  output logic [7:0]  payload_data,
  input  logic [12:0] payload_space,
  input  logic        descriptor_space,
  output logic        commit,
  output logic [47:0] commit_mac,
  output logic [31:0] commit_ip,
  output logic [15:0] commit_port,
  output logic [10:0] commit_length,

  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic        frame_pulse,
  output logic        error_pulse,
  output logic        dropped_pulse,
  output logic        seen_pulse
);

  import eth_pkg::*;

  // Register each byte with its compares against the fixed and board values, so the parser below only
  // selects among ready flags
  logic       staged_valid;
  logic [7:0] staged_data;
  logic       staged_first;
  logic       staged_last;
  logic       staged_error;
  logic       staged_sfd;
  logic       staged_preamble;
  logic       staged_ones;
  logic [5:0] staged_mac_match;
  logic [3:0] staged_ip_match;

  always_ff @(posedge clk) begin
    if (rst)
      staged_valid <= 1'b0;
    else
      staged_valid <= byte_valid;
    staged_data <= byte_data;
    staged_first <= byte_first;
    staged_last <= byte_last;
    staged_error <= byte_error;
    staged_sfd <= byte_data == SFD;
    staged_preamble <= byte_data == PREAMBLE;
    staged_ones <= byte_data == 8'hFF;
    for (int k = 0; k < 6; k++)
      staged_mac_match[k] <= byte_data == own_mac[8 * k +: 8];
    for (int k = 0; k < 4; k++)
      staged_ip_match[k] <= byte_data == own_ip[8 * k +: 8];
  end

  // Find the start frame delimiter
  logic hunting;
  logic in_frame;
  logic sfd;
  logic frame_byte;

  assign sfd = staged_valid && staged_sfd && (staged_first || hunting) && !staged_last;
  assign frame_byte = staged_valid && in_frame && !staged_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      hunting <= 1'b0;
      in_frame <= 1'b0;
    end else if (staged_valid) begin
      hunting <= !staged_last && staged_preamble && (staged_first || hunting);
      in_frame <= sfd || (in_frame && !staged_first && !staged_last);
    end
  end

  // Count frame bytes after the delimiter, frame check included
  logic [10:0] position;
  logic [7:0]  previous;
  logic        header;
  logic        past_header;

  always_ff @(posedge clk) begin
    if (sfd)
      position <= '0;
    else if (frame_byte && position != '1)
      position <= position + 11'd1;
    if (frame_byte)
      previous <= staged_data;
  end

  // Flag the first 64 bytes and the bytes after the UDP header as the position passes them
  always_ff @(posedge clk) begin
    if (sfd) begin
      header <= 1'b1;
      past_header <= 1'b0;
    end else if (frame_byte) begin
      if (position == 11'd63)
        header <= 1'b0;
      if (position == 11'(HEADER_BYTES - 1))
        past_header <= 1'b1;
    end
  end

  // Check the frame as it passes
  logic [31:0] crc;
  logic        dest_own;
  logic        dest_broadcast;
  logic [15:0] ether_type;
  logic        line_error;
  logic        ip_header;
  logic        ip_whole;
  logic        ip_udp;
  logic        ip_to_us;
  logic        port_match;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic        checksum_good;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic        arp_request;
  logic        arp_to_us;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;

  always_ff @(posedge clk) begin
    if (sfd) begin
      crc <= '1;
      dest_own <= 1'b1;
      dest_broadcast <= 1'b1;
      line_error <= 1'b0;
      ip_header <= 1'b1;
      ip_whole <= 1'b1;
      ip_udp <= 1'b1;
      ip_to_us <= 1'b1;
      port_match <= 1'b1;
      checksum_sum <= '0;
      arp_request <= 1'b1;
      arp_to_us <= 1'b1;
    end else if (frame_byte) begin
      crc <= crc_step(crc, staged_data);
      line_error <= line_error || staged_error;
      if (header) begin
        case (position[5:0])
          6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: begin
            if (!staged_mac_match[3'd5 - position[2:0]]) dest_own <= 1'b0;
            if (!staged_ones) dest_broadcast <= 1'b0;
          end
          6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11: source_mac <= {source_mac[39:0], staged_data};
          6'd12, 6'd13: ether_type <= {ether_type[7:0], staged_data};
          default: ;
        endcase

        // IPv4 header, version 4 and five words only, not a fragment, UDP
        case (position[5:0])
          6'd14: if (staged_data != 8'h45) ip_header <= 1'b0;
          6'd16, 6'd17: ip_length <= {ip_length[7:0], staged_data};
          6'd20: if (staged_data[5:0] != '0) ip_whole <= 1'b0;
          6'd21: if (staged_data != '0) ip_whole <= 1'b0;
          6'd23: if (staged_data != PROTOCOL_UDP) ip_udp <= 1'b0;
          6'd26, 6'd27, 6'd28, 6'd29: source_ip <= {source_ip[23:0], staged_data};
          6'd30, 6'd31, 6'd32, 6'd33:
            if (!staged_ip_match[2'd1 - position[1:0]]) ip_to_us <= 1'b0;
          6'd34, 6'd35: source_port <= {source_port[7:0], staged_data};
          6'd36: if (staged_data != BUS_PORT[15:8]) port_match <= 1'b0;
          6'd37: if (staged_data != BUS_PORT[7:0]) port_match <= 1'b0;
          6'd38, 6'd39: udp_length <= {udp_length[7:0], staged_data};
          default: ;
        endcase

        // ARP request for our address
        case (position[5:0])
          6'd14, 6'd20: if (staged_data != 8'h00) arp_request <= 1'b0;
          6'd15, 6'd21: if (staged_data != 8'h01) arp_request <= 1'b0;
          6'd18: if (staged_data != 8'd6) arp_request <= 1'b0;
          6'd19: if (staged_data != 8'd4) arp_request <= 1'b0;
          6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: sender_mac <= {sender_mac[39:0], staged_data};
          6'd28, 6'd29, 6'd30, 6'd31: sender_ip <= {sender_ip[23:0], staged_data};
          6'd38, 6'd39, 6'd40, 6'd41:
            if (!staged_ip_match[2'd1 - position[1:0]]) arp_to_us <= 1'b0;
          default: ;
        endcase

        // Add the header words, one's complement sum
        if (position >= 11'd15 && position <= 11'd33 && position[0])
          checksum_sum <= checksum_sum + 20'({previous, staged_data});
      end
    end
  end

  // ARP protocol type 0x0800 sits where the IPv4 header has its length, so check it as one word
  logic arp_type_good;

  always_ff @(posedge clk) begin
    if (frame_byte && position == 11'd18)
      arp_type_good <= ip_length == TYPE_IPV4;
  end

  // Fold the checksum once the header has passed
  always_ff @(posedge clk) begin
    if (frame_byte && position == 11'd36)
      checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
    if (frame_byte && position == 11'd38)
      checksum_good <= checksum_fold[15:0] + 16'(checksum_fold[16]) == 16'hFFFF;
  end

  // Decide at the UDP length whether the payload is wanted and fits
  logic        wanted;
  logic [10:0] payload_left;
  logic        room;
  logic        length_sane;
  logic        write_now;

  assign write_now = frame_byte && past_header && wanted && room && length_sane
                     && payload_left != '0;

  always_ff @(posedge clk) begin
    if (sfd) begin
      wanted <= 1'b0;
      payload_left <= '0;
      room <= 1'b0;
    end else if (frame_byte) begin
      if (position == 11'd40) begin
        length_sane <= udp_length > 16'd8 && udp_length <= 16'(PAYLOAD_MAX + 8) && ip_length == udp_length + 16'd20;
        wanted <= ether_type == TYPE_IPV4 && ip_header && ip_whole && ip_udp && ip_to_us && port_match;
        payload_left <= 11'(udp_length - 16'd8);
        room <= 13'(udp_length - 16'd8) <= payload_space && descriptor_space;
      end else if (past_header && payload_left != '0) begin
        payload_left <= payload_left - 11'd1;
      end
    end
  end

  // Add the UDP words a cycle behind their bytes: the addresses, the UDP header with its checksum and the
  // payload. The protocol and the UDP length complete the pseudo header, and an odd last byte is padded.
  logic        udp_add;
  logic [15:0] udp_word;
  logic [25:0] udp_sum;
  logic [16:0] udp_fold;
  logic        udp_sum_good;
  logic        udp_no_checksum;

  always_ff @(posedge clk) begin
    if (rst)
      udp_add <= 1'b0;
    else
      udp_add <= frame_byte && ((position >= 11'd27 && position <= 11'd41 && position[0])
                                || position == 11'd40
                                || (past_header && payload_left != '0 && (position[0] || payload_left == 11'd1)));
    if (position == 11'd40)
      udp_word <= udp_length;
    else if (position[0])
      udp_word <= {previous, staged_data};
    else
      udp_word <= {staged_data, 8'h00};
  end

  always_ff @(posedge clk) begin
    if (sfd)
      udp_sum <= 26'(PROTOCOL_UDP);
    else if (udp_add)
      udp_sum <= udp_sum + 26'(udp_word);
    udp_fold <= 17'(udp_sum[15:0]) + 17'(udp_sum[25:16]);
    udp_sum_good <= udp_fold == 17'h0FFFF || udp_fold == 17'h1FFFE;
    if (frame_byte && position == 11'd40)
      udp_no_checksum <= staged_data == 8'h00;
    if (frame_byte && position == 11'd41 && staged_data != 8'h00)
      udp_no_checksum <= 1'b0;
  end

  // Write the payload into the buffer as it arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_write <= 1'b0;
      payload_begin <= 1'b0;
    end else begin
      payload_begin <= sfd;
      payload_write <= write_now;
    end
    payload_data <= staged_data;
  end

  // Judge the frame in the cycle after its last byte, then act in the next
  logic        ended;
  logic        judged;
  logic        frame_good;
  logic        addressed;
  logic        for_board;
  logic        ip_bad;
  logic        udp_bad;
  logic        deliver;
  logic        room_held;
  logic        answer_arp;
  logic [10:0] frame_length;

  always_ff @(posedge clk) begin
    if (rst)
      ended <= 1'b0;
    else
      ended <= frame_byte && staged_last;
  end

  assign frame_length = position;

  always_ff @(posedge clk) begin
    if (rst) begin
      judged <= 1'b0;
    end else begin
      judged <= ended;
      frame_good <= crc == CRC_RESIDUE && !line_error && frame_length >= 11'(FRAME_MIN)
                    && frame_length <= 11'(FRAME_MAX);
      addressed <= dest_own || dest_broadcast;
      for_board <= dest_own || (ether_type == TYPE_ARP && arp_request && arp_type_good && arp_to_us)
                   || (ether_type == TYPE_IPV4 && ip_to_us);
      ip_bad <= ether_type == TYPE_IPV4 && ip_header && ip_to_us
                && (!checksum_good || ip_length < 16'd20 || 17'(ip_length) + 17'd18 > 17'(frame_length)
                    || (ip_whole && ip_udp && !length_sane));
      udp_bad <= wanted && length_sane && !udp_no_checksum && !udp_sum_good;
      deliver <= wanted && length_sane;
      room_held <= room;
      answer_arp <= ether_type == TYPE_ARP && arp_request && arp_type_good && arp_to_us;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_pulse <= 1'b0;
      error_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
      commit <= 1'b0;
      arp_valid <= 1'b0;
      seen_pulse <= 1'b0;
    end else begin
      seen_pulse <= judged;
      error_pulse <= judged && addressed && (!frame_good || (for_board && (ip_bad || udp_bad)));
      frame_pulse <= judged && addressed && frame_good && for_board && !ip_bad && !udp_bad;
      commit <= judged && addressed && frame_good && for_board && !ip_bad && !udp_bad && deliver && room_held;
      dropped_pulse <= judged && addressed && frame_good && for_board && !ip_bad && !udp_bad && deliver && !room_held;
      arp_valid <= judged && addressed && frame_good && answer_arp;
    end
  end

  always_ff @(posedge clk) begin
    if (judged) begin
      commit_mac <= source_mac;
      commit_ip <= source_ip;
      commit_port <= source_port;
      commit_length <= 11'(udp_length - 16'd8);
      arp_mac <= sender_mac;
      arp_ip <= sender_ip;
    end
  end

endmodule
