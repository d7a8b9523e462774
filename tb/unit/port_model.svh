// Reference frames for the partition's unit tests, written from the interface specification

typedef struct {
  int          header_length;
  int          l3_offset;
  int          l4_offset;
  bit          ipv6;
  bit          udp;
  int          weight;
  logic [7:0]  template_bytes [128];
} queue_setup_t;

// host memory: a fixed pattern of the byte address
function automatic logic [7:0] host_byte(input logic [63:0] address);
  logic [7:0] value;
  value = address[7:0] ^ (address[15:8] * 8'd29) ^ (address[23:16] * 8'd101) ^ 8'h5A;
  return value;
endfunction

function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
  logic [16:0] sum;
  sum = 17'(a) + 17'(b);
  return sum[15:0] + 16'(sum[16]);
endfunction

// ones' complement sum of bytes as big-endian words from the first byte, odd end padded
function automatic logic [15:0] ones_sum_bytes(input logic [7:0] data [$]);
  logic [15:0] sum;
  sum = 16'h0000;
  for (int k = 0; k < data.size(); k += 2) begin
    logic [15:0] word;
    word = {data[k], (k + 1 < data.size()) ? data[k + 1] : 8'h00};
    sum  = ones_add(sum, word);
  end
  return sum;
endfunction

// frame of segment index of a send, as the specification's rewrite table gives it
function automatic void reference_frame(input queue_setup_t setup, input int mss, input int length,
                                        input logic [63:0] address, input int index,
                                        output logic [7:0] frame [$]);
  int          count;
  int          payload;
  int          h;
  int          l3;
  int          l4;
  logic [15:0] value16;
  logic [31:0] value32;
  logic [7:0]  l4_bytes [$];
  logic [7:0]  pseudo [$];
  logic [15:0] sum;

  count   = (length + mss - 1) / mss;
  payload = (index == count - 1) ? length - index * mss : mss;
  h       = setup.header_length;
  l3      = setup.l3_offset;
  l4      = setup.l4_offset;
  frame   = {};
  for (int k = 0; k < h; k++) begin
    frame.push_back(setup.template_bytes[k]);
  end
  for (int k = 0; k < payload; k++) begin
    frame.push_back(host_byte(address + 64'(index * mss + k)));
  end

  // IP header
  if (!setup.ipv6) begin
    value16 = 16'(h - l3 + payload);
    frame[l3 + 2] = value16[15:8];
    frame[l3 + 3] = value16[7:0];
    value16 = {frame[l3 + 4], frame[l3 + 5]} + 16'(index);
    frame[l3 + 4] = value16[15:8];
    frame[l3 + 5] = value16[7:0];
    frame[l3 + 10] = 8'h00;
    frame[l3 + 11] = 8'h00;
    begin
      logic [7:0] ip_bytes [$];
      for (int k = l3; k < l4; k++) begin
        ip_bytes.push_back(frame[k]);
      end
      value16 = ~ones_sum_bytes(ip_bytes);
    end
    frame[l3 + 10] = value16[15:8];
    frame[l3 + 11] = value16[7:0];
  end else begin
    value16 = 16'(h - l3 - 40 + payload);
    frame[l3 + 4] = value16[15:8];
    frame[l3 + 5] = value16[7:0];
  end

  // L4 header
  if (!setup.udp) begin
    value32 = {frame[l4 + 4], frame[l4 + 5], frame[l4 + 6], frame[l4 + 7]} + 32'(index * mss);
    frame[l4 + 4] = value32[31:24];
    frame[l4 + 5] = value32[23:16];
    frame[l4 + 6] = value32[15:8];
    frame[l4 + 7] = value32[7:0];
    if (index != count - 1) begin
      frame[l4 + 13] = frame[l4 + 13] & 8'hF6;
    end
    if (index != 0) begin
      frame[l4 + 13] = frame[l4 + 13] & 8'h7F;
    end
    frame[l4 + 16] = 8'h00;
    frame[l4 + 17] = 8'h00;
  end else begin
    value16 = 16'(h - l4 + payload);
    frame[l4 + 4] = value16[15:8];
    frame[l4 + 5] = value16[7:0];
    frame[l4 + 6] = 8'h00;
    frame[l4 + 7] = 8'h00;
  end

  // pseudo-header, then the L4 bytes and payload
  value16 = 16'(h - l4 + payload);
  if (!setup.ipv6) begin
    for (int k = 12; k < 20; k++) begin
      pseudo.push_back(frame[l3 + k]);
    end
    pseudo.push_back(8'h00);
    pseudo.push_back(setup.udp ? 8'd17 : 8'd6);
    pseudo.push_back(value16[15:8]);
    pseudo.push_back(value16[7:0]);
  end else begin
    for (int k = 8; k < 40; k++) begin
      pseudo.push_back(frame[l3 + k]);
    end
    pseudo.push_back(8'h00);
    pseudo.push_back(8'h00);
    pseudo.push_back(value16[15:8]);
    pseudo.push_back(value16[7:0]);
    pseudo.push_back(8'h00);
    pseudo.push_back(8'h00);
    pseudo.push_back(8'h00);
    pseudo.push_back(setup.udp ? 8'd17 : 8'd6);
  end
  for (int k = l4; k < frame.size(); k++) begin
    l4_bytes.push_back(frame[k]);
  end
  sum     = ones_add(ones_sum_bytes(pseudo), ones_sum_bytes(l4_bytes));
  value16 = ~sum;
  if (setup.udp && value16 == 16'h0000) begin
    value16 = 16'hFFFF;
  end
  if (!setup.udp) begin
    frame[l4 + 16] = value16[15:8];
    frame[l4 + 17] = value16[7:0];
  end else begin
    frame[l4 + 6] = value16[15:8];
    frame[l4 + 7] = value16[7:0];
  end
endfunction
