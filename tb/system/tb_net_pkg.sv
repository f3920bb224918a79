// Ethernet, IPv4 and UDP framing of the host side of the system testbench.
`timescale 1ns / 1fs

package tb_net_pkg;

  typedef byte unsigned bytes_t [$];

  // ADDRESSES
  localparam logic [47:0] HOST_MAC      = 48'h02_00_00_00_00_01;
  localparam logic [47:0] DEVICE_MAC    = 48'h02_4B_46_53_43_00;     // default with a blank settings sector
  localparam logic [47:0] BROADCAST     = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [31:0] HOST_IP       = 32'hC0_A8_0A_01;           // 192.168.10.1
  localparam logic [31:0] DEVICE_IP     = 32'hC0_A8_0A_02;           // 192.168.10.2
  localparam int          REQUEST_PORT  = 7000;
  localparam int          STREAM_PORT   = 7001;
  localparam int          HOST_PORT     = 50000;

  // HOST PROTOCOL
  localparam logic [15:0] REQUEST_MAGIC = 16'h4B46;
  localparam logic [15:0] STREAM_MAGIC  = 16'h4B58;
  localparam byte unsigned COMMAND_READ         = 8'h01;
  localparam byte unsigned COMMAND_WRITE        = 8'h02;
  localparam byte unsigned COMMAND_STREAM       = 8'h10;
  localparam byte unsigned COMMAND_FLASH_ERASE  = 8'h20;
  localparam byte unsigned COMMAND_FLASH_WRITE  = 8'h21;
  localparam byte unsigned COMMAND_FLASH_READ   = 8'h22;
  localparam byte unsigned COMMAND_FLASH_CHECK  = 8'h23;
  localparam byte unsigned COMMAND_BOOT_PRIMARY = 8'h24;
  localparam byte unsigned COMMAND_SAVE_PRIMARY = 8'h25;

  // CHECKSUMS
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][bit_index]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_complement_sum(input bytes_t data, input int from, input int count);
    logic [31:0] sum = '0;
    for (int i = 0; i < count; i += 2)
      sum += {data[from + i], i + 1 < count ? data[from + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // FIELD ACCESS
  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) data.push_back(value[8 * i +: 8]);
  endfunction

  function automatic logic [31:0] get(input bytes_t data, input int from, input int count);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++) value = {value[23:0], data[from + i]};
    return value;
  endfunction

  function automatic logic [47:0] get_mac(input bytes_t data, input int from);
    return {get(data, from, 2), get(data, from + 2, 4)};
  endfunction

  // FRAMES
  function automatic bytes_t ethernet(input logic [47:0] destination, input logic [15:0] ethertype,
                                      input bytes_t payload);
    bytes_t frame;
    put(frame, destination, 6);
    put(frame, HOST_MAC, 6);
    put(frame, ethertype, 2);
    foreach (payload[i]) frame.push_back(payload[i]);
    return frame;
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] target_ip);
    bytes_t body;
    put(body, 16'h0001, 2);
    put(body, 16'h0800, 2);
    put(body, 16'h0604, 2);
    put(body, 16'h0001, 2);
    put(body, HOST_MAC, 6);
    put(body, HOST_IP, 4);
    put(body, 48'h0, 6);
    put(body, target_ip, 4);
    return ethernet(BROADCAST, 16'h0806, body);
  endfunction

  function automatic bytes_t ipv4(input logic [47:0] destination_mac, input byte unsigned protocol,
                                  input bytes_t payload, input int identification = 1);
    bytes_t packet;
    logic [15:0] checksum;
    put(packet, 16'h4500, 2);
    put(packet, 20 + payload.size(), 2);
    put(packet, identification, 2);
    put(packet, 16'h4000, 2);
    put(packet, {8'd64, protocol}, 2);
    put(packet, 16'h0000, 2);
    put(packet, HOST_IP, 4);
    put(packet, DEVICE_IP, 4);
    checksum = ones_complement_sum(packet, 0, 20);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    foreach (payload[i]) packet.push_back(payload[i]);
    return ethernet(destination_mac, 16'h0800, packet);
  endfunction

  // The UDP checksum is left zero, which IPv4 allows.
  function automatic bytes_t udp(input int source_port, input int destination_port, input bytes_t payload,
                                 input int identification = 1);
    bytes_t datagram;
    put(datagram, source_port, 2);
    put(datagram, destination_port, 2);
    put(datagram, 8 + payload.size(), 2);
    put(datagram, 16'h0000, 2);
    foreach (payload[i]) datagram.push_back(payload[i]);
    return ipv4(DEVICE_MAC, 8'd17, datagram, identification);
  endfunction

  function automatic bytes_t icmp_echo(input int identifier, input int sequence_number, input int length);
    bytes_t message;
    logic [15:0] checksum;
    put(message, 16'h0800, 2);
    put(message, 16'h0000, 2);
    put(message, identifier, 2);
    put(message, sequence_number, 2);
    for (int i = 0; i < length; i++) message.push_back(8'(i * 7 + 3));
    checksum = ones_complement_sum(message, 0, message.size());
    message[2] = checksum[15:8];
    message[3] = checksum[7:0];
    return ipv4(DEVICE_MAC, 8'd1, message);
  endfunction

  function automatic bytes_t request(input byte unsigned command, input int sequence_number, input int count,
                                     input bytes_t body);
    bytes_t payload;
    put(payload, REQUEST_MAGIC, 2);
    put(payload, 8'd1, 1);
    put(payload, command, 1);
    put(payload, sequence_number, 4);
    put(payload, count, 2);
    put(payload, 16'h0000, 2);
    foreach (body[i]) payload.push_back(body[i]);
    return payload;
  endfunction

  // RECEIVED FRAMES
  // Offsets of a frame without preamble: IPv4 header at 14, UDP at 34, payload at 42.
  function automatic bit is_udp_from_device(input bytes_t frame, input int source_port);
    return frame.size() >= 42 && get(frame, 12, 2) == 16'h0800 && frame[23] == 8'd17 &&
           get(frame, 26, 4) == DEVICE_IP && get(frame, 34, 2) == source_port;
  endfunction

  function automatic bytes_t udp_payload(input bytes_t frame);
    bytes_t payload;
    int length = get(frame, 38, 2) - 8;
    for (int i = 0; i < length && 42 + i < frame.size(); i++) payload.push_back(frame[42 + i]);
    return payload;
  endfunction

endpackage
