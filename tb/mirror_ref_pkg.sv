`timescale 1ns/1ps
// Reference model and scoreboard state for the mirror engine testbench
package mirror_ref_pkg;

  import mirror_engine_pkg::SOURCES;

  typedef logic [255:0] beat_t;
  typedef logic [287:0] link_beat_t;
  typedef logic [31:0][7:0] beat_bytes_t;

  // K codes and control flags
  localparam logic [7:0] CODE_IDLE = 8'hBC;
  localparam logic [7:0] CODE_START = 8'hFB;
  localparam logic [7:0] CODE_END = 8'hFD;
  localparam logic [7:0] CODE_RESYNC = 8'hF7;
  localparam int FLAG_NAK = 0;
  localparam int FLAG_PAUSE = 1;
  localparam int FLAG_HEARD = 2;
  localparam int FLAG_ACK = 3;
  localparam int FLAG_UP = 4;

  // Payload pacing
  localparam int PACE_GAIN = 23;
  localparam int PACE_COST = 25;
  localparam int PACE_CAP = 72;

  // Frames
  localparam int SEGMENT_BEATS = 128;
  localparam int DATA_FRAME_BEATS = 32;
  localparam int DATA_FRAMES = 4;
  localparam int DELTA_WORDS = 11;
  localparam int DELTA_FRAMES = 12;
  localparam int DELTA_BEATS = 3 * SEGMENT_BEATS;
  localparam int DELTA_KEY_BASE = 1 << 24;

  // Errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 400) begin
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.1f ns: %s", $realtime, message);
  endfunction

  // GF(2^8), polynomial 0x11D
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ({shifted[6:0], 1'b0} ^ 8'h1D) : {shifted[6:0], 1'b0};
    end
    return product;
  endfunction

  function automatic beat_t gf_scale(beat_t data, logic [7:0] coefficient);
    beat_t result;
    for (int b = 0; b < 32; b++) begin
      result[8*b +: 8] = gf_multiply(data[8*b +: 8], coefficient);
    end
    return result;
  endfunction

  // CRC-32/MPEG-2, table driven
  logic [31:0] crc_table[256];
  bit crc_table_ready = 1'b0;

  function automatic void crc_build();
    logic [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = 32'(i) << 24;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[31] ? ({value[30:0], 1'b0} ^ 32'h04C11DB7) : {value[30:0], 1'b0};
      end
      crc_table[i] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    if (!crc_table_ready) begin
      crc_build();
    end
    return {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ data];
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, beat_t data);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 32; b++) begin
      value = crc_byte(value, data[8*b +: 8]);
    end
    return value;
  endfunction

  // Link beat fields
  function automatic beat_bytes_t link_bytes(link_beat_t beat);
    beat_bytes_t bytes;
    for (int s = 0; s < 32; s++) begin
      bytes[s] = beat[9*s +: 8];
    end
    return bytes;
  endfunction

  function automatic logic [31:0] link_k_flags(link_beat_t beat);
    logic [31:0] flags;
    for (int s = 0; s < 32; s++) begin
      flags[s] = beat[9*s + 8];
    end
    return flags;
  endfunction

  function automatic link_beat_t payload_beat(beat_t data);
    link_beat_t beat;
    for (int s = 0; s < 32; s++) begin
      beat[9*s +: 9] = {1'b0, data[8*s +: 8]};
    end
    return beat;
  endfunction

  function automatic beat_t payload_of(link_beat_t beat);
    beat_t data;
    for (int s = 0; s < 32; s++) begin
      data[8*s +: 8] = beat[9*s +: 8];
    end
    return data;
  endfunction

  function automatic logic [31:0] control_crc(beat_bytes_t bytes);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 12; b++) begin
      crc = crc_byte(crc, bytes[b]);
    end
    return crc;
  endfunction

  // Fills the control CRC and sets K on symbol 0
  function automatic link_beat_t control_beat(beat_bytes_t bytes);
    beat_bytes_t filled;
    link_beat_t beat;
    logic [31:0] crc;
    filled = bytes;
    crc = control_crc(bytes);
    for (int b = 0; b < 4; b++) begin
      filled[12 + b] = crc[8*b +: 8];
    end
    for (int s = 0; s < 32; s++) begin
      beat[9*s +: 9] = {(s == 0), filled[s]};
    end
    return beat;
  endfunction

  function automatic bit control_crc_good(link_beat_t beat);
    beat_bytes_t bytes;
    logic [31:0] crc;
    bytes = link_bytes(beat);
    crc = control_crc(bytes);
    return {bytes[15], bytes[14], bytes[13], bytes[12]} == crc;
  endfunction

  // Token bucket of a link transmitter, tokens as stored between beats
  function automatic bit pace_allows(int tokens);
    return tokens + PACE_GAIN >= PACE_COST;
  endfunction

  function automatic int pace_next(int tokens, bit payload, int cap);
    int next;
    next = tokens + PACE_GAIN - (payload ? PACE_COST : 0);
    return (next > cap) ? cap : next;
  endfunction

  function automatic beat_t random_beat();
    beat_t data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = $urandom();
    end
    return data;
  endfunction

  // Host command
  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  q;
    logic [7:0]  r;
    logic [2:0]  source;
    logic        parity_only;
    logic        stripe_last;
  } command_t;

  function automatic logic [47:0] command_word(command_t command, bit first);
    logic [47:0] word;
    word = '0;
    word[15:0] = command.tag;
    word[23:16] = command.q;
    word[31:24] = command.r;
    word[34:32] = command.source;
    word[35] = command.parity_only;
    word[36] = command.stripe_last;
    word[47] = first;
    return word;
  endfunction

  // Segments as the engine took them
  command_t segment_command[$];
  int segment_stripe[$];
  int segment_position[$];
  beat_t segment_data[$];
  bit segment_frame_done[$];
  int segment_by_tag[int];
  realtime segment_open_at[$];

  // Stripes
  int stripe_first_segment[$];
  int stripe_size[$];
  bit stripe_closed[$];
  int stripe_epoch[$];
  int stripe_number[$];
  beat_t stripe_delta[$];
  bit stripe_delta_done[$];
  int stripe_tags_returned[$];
  bit stripe_sent_twice[$];
  longint stripe_done_time[$];
  realtime stripe_close_at[$];
  int open_stripe = -1;
  int epoch = 0;
  int epoch_stripes = 0;

  function automatic int segment_open(command_t command);
    int stripe;
    int segment;
    if (open_stripe < 0) begin
      stripe = stripe_size.size();
      stripe_first_segment.push_back(segment_command.size());
      stripe_size.push_back(0);
      stripe_closed.push_back(1'b0);
      stripe_epoch.push_back(epoch);
      stripe_number.push_back(epoch_stripes % 256);
      stripe_tags_returned.push_back(0);
      stripe_sent_twice.push_back(1'b0);
      stripe_done_time.push_back(-1);
      stripe_close_at.push_back(-1.0);
      for (int i = 0; i < DELTA_BEATS; i++) begin
        stripe_delta.push_back('0);
      end
      for (int j = 0; j < DELTA_FRAMES; j++) begin
        stripe_delta_done.push_back(1'b0);
      end
      epoch_stripes++;
      open_stripe = stripe;
    end
    stripe = open_stripe;
    segment = segment_command.size();
    segment_command.push_back(command);
    segment_open_at.push_back($realtime);
    segment_stripe.push_back(stripe);
    segment_position.push_back(stripe_size[stripe]);
    stripe_size[stripe]++;
    for (int w = 0; w < SEGMENT_BEATS; w++) begin
      segment_data.push_back('0);
    end
    for (int f = 0; f < DATA_FRAMES; f++) begin
      segment_frame_done.push_back(command.parity_only);
    end
    if (segment_by_tag.exists(int'(command.tag))) begin
      fail($sformatf("bench reused tag %04h", command.tag));
    end
    segment_by_tag[int'(command.tag)] = segment;
    return segment;
  endfunction

  function automatic void segment_beat(int segment, int word, beat_t data);
    segment_data[segment * SEGMENT_BEATS + word] = data;
  endfunction

  function automatic void stripe_close(int stripe);
    beat_t p;
    beat_t q;
    beat_t r;
    beat_t data;
    int segment;
    for (int w = 0; w < SEGMENT_BEATS; w++) begin
      p = '0;
      q = '0;
      r = '0;
      for (int k = 0; k < stripe_size[stripe]; k++) begin
        segment = stripe_first_segment[stripe] + k;
        data = segment_data[segment * SEGMENT_BEATS + w];
        p = p ^ data;
        q = q ^ gf_scale(data, segment_command[segment].q);
        r = r ^ gf_scale(data, segment_command[segment].r);
      end
      stripe_delta[stripe * DELTA_BEATS + 3*w] = p;
      stripe_delta[stripe * DELTA_BEATS + 3*w + 1] = q;
      stripe_delta[stripe * DELTA_BEATS + 3*w + 2] = r;
    end
    stripe_closed[stripe] = 1'b1;
    stripe_close_at[stripe] = $realtime;
    open_stripe = -1;
  endfunction

  // Called after the segment's last beat was taken
  function automatic void segment_close(int segment);
    int stripe;
    stripe = segment_stripe[segment];
    if (segment_command[segment].stripe_last || stripe_size[stripe] == SOURCES) begin
      stripe_close(stripe);
    end
  endfunction

  function automatic void core_reset_seen();
    epoch++;
    epoch_stripes = 0;
    open_stripe = -1;
  endfunction


  // Frame keys: data frames by segment and index, delta frames by stripe and index
  function automatic int key_stripe(int key);
    if (key >= DELTA_KEY_BASE) begin
      return (key - DELTA_KEY_BASE) / DELTA_FRAMES;
    end
    return segment_stripe[key / DATA_FRAMES];
  endfunction

  function automatic string key_name(int key);
    if (key >= DELTA_KEY_BASE) begin
      return $sformatf("delta frame %0d of stripe %0d", (key - DELTA_KEY_BASE) % DELTA_FRAMES,
                       (key - DELTA_KEY_BASE) / DELTA_FRAMES);
    end
    return $sformatf("data frame %0d of segment %0d (tag %04h)", key % DATA_FRAMES, key / DATA_FRAMES,
                     segment_command[key / DATA_FRAMES].tag);
  endfunction

  function automatic int frame_beats(int key);
    if (key >= DELTA_KEY_BASE) begin
      return ((key - DELTA_KEY_BASE) % DELTA_FRAMES == DELTA_FRAMES - 1) ? 21 : 33;
    end
    return DATA_FRAME_BEATS;
  endfunction

  // Header bytes 16..23 of a START beat to a key (-1 when no frame matches), with any field that differs
  function automatic int header_key(beat_bytes_t bytes, output string reason);
    logic [7:0] kind;
    logic [15:0] tag;
    logic [7:0] number;
    logic [2:0] source;
    logic [3:0] index;
    logic [7:0] beats;
    int segment;
    int stripe;
    int key;
    kind = bytes[17];
    tag = {bytes[19], bytes[18]};
    number = bytes[20];
    source = bytes[21][6:4];
    index = bytes[21][3:0];
    beats = bytes[22];
    reason = "";
    if (!segment_by_tag.exists(int'(tag))) begin
      reason = $sformatf("unknown tag %04h", tag);
      return -1;
    end
    segment = segment_by_tag[int'(tag)];
    stripe = segment_stripe[segment];
    if (kind == 8'd0) begin
      key = segment * DATA_FRAMES + int'(index);
      if (segment_command[segment].parity_only) begin
        reason = $sformatf("data frame for parity-only tag %04h", tag);
      end else if (index >= DATA_FRAMES) begin
        reason = $sformatf("data frame index %0d", index);
      end else if (source != segment_command[segment].source) begin
        reason = $sformatf("data frame source %0d, command had %0d", source, segment_command[segment].source);
      end
    end else if (kind == 8'd1) begin
      key = DELTA_KEY_BASE + stripe * DELTA_FRAMES + int'(index);
      if (!stripe_closed[stripe]) begin
        reason = $sformatf("delta frame of open stripe %0d", stripe);
      end else if (segment != stripe_first_segment[stripe]) begin
        reason = $sformatf("delta frame tag %04h (segment %0d of the stripe), expected the first segment's tag %04h",
                           tag, segment_position[segment], segment_command[stripe_first_segment[stripe]].tag);
      end else if (index >= DELTA_FRAMES) begin
        reason = $sformatf("delta frame index %0d", index);
      end else if (source != 3'd0) begin
        reason = $sformatf("delta frame source %0d", source);
      end
    end else begin
      reason = $sformatf("frame kind %0d", kind);
      return -1;
    end
    if (reason == "" && number != 8'(stripe_number[stripe])) begin
      reason = $sformatf("stripe number %0d, expected %0d", number, stripe_number[stripe]);
    end
    if (reason == "" && int'(beats) != frame_beats(key)) begin
      reason = $sformatf("payload count %0d, expected %0d", beats, frame_beats(key));
    end
    if (reason == "" && bytes[23] != 8'h00) begin
      reason = "header byte 23 not zero";
    end
    return key;
  endfunction

  function automatic beat_t frame_expected_beat(int key, int beat_index);
    int frame;
    if (key >= DELTA_KEY_BASE) begin
      frame = (key - DELTA_KEY_BASE) % DELTA_FRAMES;
      return stripe_delta[key_stripe(key) * DELTA_BEATS + 3 * DELTA_WORDS * frame + beat_index];
    end
    return segment_data[(key / DATA_FRAMES) * SEGMENT_BEATS + DATA_FRAME_BEATS * (key % DATA_FRAMES) + beat_index];
  endfunction

  function automatic bit key_delivered(int key);
    if (key >= DELTA_KEY_BASE) begin
      return stripe_delta_done[key - DELTA_KEY_BASE];
    end
    return segment_frame_done[key];
  endfunction

  function automatic bit stripe_delivered(int stripe);
    int segment;
    if (!stripe_closed[stripe]) begin
      return 1'b0;
    end
    for (int j = 0; j < DELTA_FRAMES; j++) begin
      if (!stripe_delta_done[stripe * DELTA_FRAMES + j]) begin
        return 1'b0;
      end
    end
    for (int k = 0; k < stripe_size[stripe]; k++) begin
      segment = stripe_first_segment[stripe] + k;
      for (int f = 0; f < DATA_FRAMES; f++) begin
        if (!segment_frame_done[segment * DATA_FRAMES + f]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void key_deliver(int key);
    int stripe;
    if (key_delivered(key)) begin
      fail($sformatf("partner delivered %s twice", key_name(key)));
    end
    if (key >= DELTA_KEY_BASE) begin
      stripe_delta_done[key - DELTA_KEY_BASE] = 1'b1;
    end else begin
      segment_frame_done[key] = 1'b1;
    end
    stripe = key_stripe(key);
    if (stripe_delivered(stripe)) begin
      stripe_done_time[stripe] = longint'($realtime);
    end
  endfunction

  // Frames that the partner sends to the engine
  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  stripe;
    logic [3:0]  index;
    logic [2:0]  source;
    logic        kind;
    logic [7:0]  beats;
  } partner_header_t;

  partner_header_t partner_frame[$];
  int partner_frame_offset[$];
  beat_t partner_payload[$];
  int partner_frames_delivered = 0;

  function automatic int partner_frame_new();
    int id;
    partner_header_t header;
    id = partner_frame.size();
    header.tag = 16'hA000 + 16'(id);
    header.stripe = 8'(id / 28);
    header.kind = (id % 7) >= 4;
    if (header.kind) begin
      header.index = 4'((id % 7) - 4 + 3 * ((id / 7) % 4));
      header.source = 3'd0;
      header.beats = (header.index == 4'd11) ? 8'd21 : 8'd33;
    end else begin
      header.index = 4'(id % 4);
      header.source = 3'($urandom_range(7, 0));
      header.beats = 8'd32;
    end
    partner_frame.push_back(header);
    partner_frame_offset.push_back(partner_payload.size());
    for (int i = 0; i < int'(header.beats); i++) begin
      partner_payload.push_back(random_beat());
    end
    return id;
  endfunction

  function automatic logic [32:0] partner_tuser(int id);
    partner_header_t header;
    header = partner_frame[id];
    return {1'b0, header.kind, header.source, header.index, header.stripe, header.tag};
  endfunction

  // Known answers for the model itself
  function automatic void self_test();
    logic [7:0] power;
    beat_bytes_t bytes;
    link_beat_t beat;
    logic [31:0] crc;
    string text;
    beat_t data;
    if (gf_multiply(8'h02, 8'h80) != 8'h1D) fail("self-test: 0x02 * 0x80");
    if (gf_multiply(8'h57, 8'h83) != 8'h31) fail("self-test: 0x57 * 0x83");
    if (gf_multiply(8'hFF, 8'hFF) != 8'hE2) fail("self-test: 0xFF * 0xFF");
    if (gf_multiply(8'h1D, 8'h8E) != 8'h80) fail("self-test: 0x1D * 0x8E");
    power = 8'h01;
    for (int i = 1; i <= 255; i++) begin
      power = gf_multiply(power, 8'h02);
      if (power == 8'h01 && i != 255) fail("self-test: 2 is not primitive");
    end
    if (power != 8'h01) fail("self-test: 2^255");
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc_byte(crc, text[i]);
    end
    if (crc != 32'h0376_E6E7) fail($sformatf("self-test: CRC check value %08h", crc));
    bytes = '0;
    bytes[0] = CODE_IDLE;
    bytes[4] = 8'h20;
    bytes[5] = 8'hFF;
    beat = control_beat(bytes);
    bytes = link_bytes(beat);
    if ({bytes[12], bytes[13], bytes[14], bytes[15]} != 32'h180B_520D) fail("self-test: control CRC example");
    if (!control_crc_good(beat) || link_k_flags(beat) != 32'h1) fail("self-test: control beat");
    data = random_beat();
    if (payload_of(payload_beat(data)) != data) fail("self-test: payload mapping");
    if (gf_scale(data, 8'h01) != data || gf_scale(data, 8'h00) != '0) fail("self-test: scaling");
    if (gf_scale(gf_scale(data, 8'h02), 8'h8E) != data) fail("self-test: 0x02 and 0x8E are inverses");
  endfunction

endpackage
