// Testbench model of the PDU stream (transcribed from model/ntw_model.py) and shared bench state
`timescale 1ns / 1ps

package ntw_tb_pkg;

  // PDU types, header lengths and flags
  localparam byte unsigned CAPSULE_CMD = 8'h04;
  localparam byte unsigned H2C_DATA = 8'h06;
  localparam int HLEN_CAPSULE = 72;
  localparam int HLEN_H2C = 24;
  localparam byte unsigned FLAG_HDGSTF = 8'h01;
  localparam byte unsigned FLAG_DDGSTF = 8'h02;
  localparam byte unsigned FLAG_LAST_PDU = 8'h04;

  // SGL descriptors
  localparam int SGL_DATA_BLOCK = 0;
  localparam int SGL_SEGMENT = 2;
  localparam int SGL_LAST_SEGMENT = 3;
  localparam byte unsigned SGL_ID_IN_CAPSULE = 8'h01;
  localparam byte unsigned SGL_ID_TRANSPORT = 8'h5A;
  localparam int LIST_MAX_BYTES = 4096;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  localparam int WINDOW_MAX = (1 << 24) - 1;
  localparam int CREDIT_MAX = (1 << 20) - 1;

  // register map
  localparam bit [9:0] REG_ID = 10'h000;
  localparam bit [9:0] REG_VERSION = 10'h004;
  localparam bit [9:0] REG_PARAMETERS = 10'h008;
  localparam bit [9:0] REG_CONN_SELECT = 10'h010;
  localparam bit [9:0] REG_CONN_COMMAND = 10'h014;
  localparam bit [9:0] REG_CONN_STATE = 10'h018;
  localparam bit [9:0] REG_CONN_SQ_HEAD = 10'h01C;
  localparam bit [9:0] REG_CONN_SQ_TAIL = 10'h020;
  localparam bit [9:0] REG_CONN_WINDOW = 10'h024;
  localparam bit [9:0] REG_CONTEXT_DATA = 10'h040;
  localparam bit [9:0] REG_ENABLED_LOW = 10'h060;
  localparam bit [9:0] REG_ENABLED_HIGH = 10'h064;
  localparam bit [9:0] REG_SLOT_RELEASE = 10'h080;
  localparam bit [9:0] REG_SLOT_BUSY = 10'h0A0;
  localparam bit [9:0] REG_ERROR_STATUS = 10'h0C0;
  localparam bit [9:0] REG_BAD_R2T_COUNT = 10'h0C4;
  localparam bit [9:0] REG_CAPSULE_COUNT = 10'h0C8;
  localparam bit [9:0] REG_H2C_COUNT = 10'h0CC;
  localparam bit [9:0] REG_TRACKER_STATUS = 10'h0D0;
  localparam bit [9:0] REG_ERROR_CONNECTION = 10'h0D4;

  localparam int COMMAND_READ_CONTEXT = 1;
  localparam int COMMAND_WRITE_CONTEXT = 2;
  localparam int COMMAND_ENABLE = 3;
  localparam int COMMAND_DISABLE = 4;

  localparam int ERROR_DATA_READ = 0;
  localparam int ERROR_SQE_READ = 1;
  localparam int ERROR_DESCRIPTOR_READ = 2;
  localparam int ERROR_BAD_R2T = 3;
  localparam int ERROR_SGL = 4;
  localparam int ERROR_HOST_RESET_ABORT = 5;
  localparam int ERROR_NET_RESET_ABORT = 6;

  typedef byte unsigned byte_queue_t[$];

  typedef enum int {
    STATE_FREE,
    STATE_CAPSULE,
    STATE_WAIT,
    STATE_ACTIVE,
    STATE_FAILED
  } slot_state_t;

  typedef struct {
    longint unsigned sq_base;
    int sq_entries;
    int max_h2c_data;
    int icd_size;
    bit header_digest;
    bit data_digest;
    int cpda;
  } connection_t;

  typedef struct {
    longint unsigned address;
    int unsigned length;
    byte unsigned identifier;
  } descriptor_t;

  typedef struct {
    int connection;
    bit [127:0] header;
  } r2t_request_t;

  typedef struct {
    int connection;
    int bytes;
  } credit_request_t;

  typedef struct {
    int connection;
    int tail;
  } doorbell_request_t;

  typedef struct {
    bit write;
    bit [9:0] address;
    bit [31:0] data;
  } register_request_t;

  // bytes of a PDU, an SQE or a descriptor list
  class buffer_c;
    byte unsigned bytes[$];

    function void push_le(longint unsigned value, int size);
      for (int index = 0; index < size; index++)
        bytes.push_back(byte'(value >> (8 * index)));
    endfunction

    function longint unsigned get_le(int first, int size);
      longint unsigned value = 0;
      for (int index = size - 1; index >= 0; index--)
        value = (value << 8) | longint'(bytes[first + index]);
      return value;
    endfunction
  endclass

  class pdu_c extends buffer_c;
    int connection;
    int cid;
    bit error;
  endclass

  // an R2T of the vectors run, sent in file order
  class scripted_r2t_c;
    int connection;
    bit [127:0] header;
    bit accepted;
  endclass

  class command_c;
    int connection;
    int cid;
    int data_length;
    byte unsigned sqe[64];
    longint unsigned block_address[$];
    int block_length[$];
    bit in_capsule;
    bit sgl_error;
    slot_state_t state;
    int current_offset;
    // target side
    int r2t_piece;
    bit r2t_hold;
    int r2t_next;
    int r2t_end;
    int r2t_ttag;
    int pdu_offset;
    pdu_c expected[$];
    scripted_r2t_c script[$];
  endclass

  // ------------------------------------------------------------------
  // bench state

  connection_t connections[64];
  command_c slots[256];
  int capsule_order[64][$];

  byte unsigned host_bytes[longint unsigned];
  bit [1:0] error_words[longint unsigned];

  doorbell_request_t doorbell_queue[$];
  register_request_t register_queue[$];
  bit [31:0] register_data;
  int register_done;
  int register_dropped;
  r2t_request_t r2t_queue[$];
  credit_request_t credit_queue[$];
  int completed_queue[$];

  int failures;
  int capsules_received;
  int h2c_received;
  int bad_r2t_sent;
  int cut_pdus_seen;
  int error_pdus_seen;
  int unsigned next_ttag = 16'h0100;

  // file of expected PDUs in the vectors run, indexed per CID
  bit use_file;
  int file_pdu_start[int][$];
  logic [31:0] file_words[];

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0t: %s", $time, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // lengths

  function automatic int round_up(int value, int multiple);
    return (value + multiple - 1) / multiple * multiple;
  endfunction

  function automatic int digest_bytes(bit enable);
    return enable ? 4 : 0;
  endfunction

  function automatic int data_offset(connection_t c, int hlen);
    return round_up(hlen + digest_bytes(c.header_digest), 4 * (c.cpda + 1));
  endfunction

  function automatic int capsule_length(connection_t c, int data_length);
    if (data_length == 0)
      return HLEN_CAPSULE + digest_bytes(c.header_digest);
    return data_offset(c, HLEN_CAPSULE) + data_length + digest_bytes(c.data_digest);
  endfunction

  function automatic int h2c_length(connection_t c, int data_length);
    return data_offset(c, HLEN_H2C) + data_length + digest_bytes(c.data_digest);
  endfunction

  function automatic int min_window(connection_t c);
    int capsule = capsule_length(c, c.icd_size);
    int h2c = h2c_length(c, c.max_h2c_data);
    return capsule > h2c ? capsule : h2c;
  endfunction

  function automatic bit [255:0] context_word(connection_t c);
    bit [255:0] word = '0;
    word[63:0] = c.sq_base;
    word[79:64] = c.sq_entries[15:0];
    word[119:96] = c.max_h2c_data[23:0];
    word[151:128] = c.icd_size[23:0];
    word[160] = c.header_digest;
    word[161] = c.data_digest;
    word[166:162] = c.cpda[4:0];
    return word;
  endfunction

  function automatic connection_t connection_from_word(bit [255:0] word);
    connection_t c;
    c.sq_base = word[63:0];
    c.sq_entries = int'(word[79:64]);
    c.max_h2c_data = int'(word[119:96]);
    c.icd_size = int'(word[151:128]);
    c.header_digest = word[160];
    c.data_digest = word[161];
    c.cpda = int'(word[166:162]);
    return c;
  endfunction

  // The model: static methods, so that Verilator keeps them as functions instead of inlining them.
  class model;
    // CRC32C (Castagnoli, reflected)

    static function int unsigned crc32c_update(int unsigned crc, byte unsigned value);
      crc = crc ^ int'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'h82F63B78 : crc >> 1;
      return crc;
    endfunction

    static function int unsigned crc32c(buffer_c data, int first, int count);
      int unsigned crc = 32'hFFFFFFFF;
      for (int index = first; index < first + count; index++)
        crc = crc32c_update(crc, data.bytes[index]);
      return ~crc;
    endfunction

    // host memory

    static function byte unsigned pattern_byte(longint unsigned address);
      int unsigned value = int'(address) * 32'h9E3779B1;
      return byte'((value >> 24) ^ int'(address >> 5));
    endfunction

    static function byte unsigned read_byte(longint unsigned address);
      if (host_bytes.exists(address))
        return host_bytes[address];
      return pattern_byte(address);
    endfunction

    static function void write_bytes(longint unsigned address, buffer_c data);
      foreach (data.bytes[index])
        host_bytes[address + 64'(index)] = data.bytes[index];
    endfunction

    static function void set_error(longint unsigned address, bit [1:0] response);
      error_words[address >> 5] = response;
    endfunction

    static function bit word_fails(longint unsigned address);
      return error_words.exists(address >> 5);
    endfunction

    // SGL

    static function descriptor_t read_descriptor(longint unsigned address);
      descriptor_t d;
      buffer_c raw = new;
      for (int index = 0; index < 16; index++)
        raw.bytes.push_back(read_byte(address + 64'(index)));
      d.address = raw.get_le(0, 8);
      d.length = int'(raw.get_le(8, 4));
      d.identifier = raw.bytes[15];
      return d;
    endfunction

    static function void pack_descriptor(buffer_c data, descriptor_t d);
      data.push_le(d.address, 8);
      data.push_le(64'(d.length), 4);
      data.push_le(0, 3);
      data.bytes.push_back(d.identifier);
    endfunction

    static function bit list_ok(descriptor_t d);
      return d.length != 0 && d.length % 16 == 0 && d.length <= LIST_MAX_BYTES && d.address % 16 == 0;
    endfunction

    // data blocks up to the one that reaches DATA_LENGTH; any SGL error sets sgl_error
    static function void data_blocks(command_c command, descriptor_t sgl1);
      descriptor_t pending[$];
      descriptor_t d;
      longint unsigned total = 0;
      bit last_list = 0;
      pending.push_back(sgl1);
      command.block_address.delete();
      command.block_length.delete();
      command.sgl_error = 0;
      while (total < longint'(command.data_length)) begin
        if (pending.size() == 0) begin
          command.sgl_error = 1;
          return;
        end
        d = pending.pop_front();
        if (int'(d.identifier >> 4) == SGL_DATA_BLOCK) begin
          if (d.length == 0) begin
            command.sgl_error = 1;
            return;
          end
          command.block_address.push_back(d.address);
          command.block_length.push_back(int'(d.length));
          total += d.length;
        end else if (int'(d.identifier >> 4) == SGL_SEGMENT || int'(d.identifier >> 4) == SGL_LAST_SEGMENT) begin
          if (pending.size() != 0 || last_list || !list_ok(d)) begin
            command.sgl_error = 1;
            return;
          end
          for (int index = 0; index < int'(d.length) / 16; index++)
            pending.push_back(read_descriptor(d.address + 16 * index));
          last_list = int'(d.identifier >> 4) == SGL_LAST_SEGMENT;
        end else begin
          command.sgl_error = 1;
          return;
        end
      end
    endfunction

    static function bit goes_in_capsule(descriptor_t sgl1, int data_length, connection_t c);
      if (data_length < 1 || data_length > c.icd_size)
        return 0;
      if (int'(sgl1.identifier >> 4) == SGL_DATA_BLOCK)
        return 1;
      return int'(sgl1.identifier >> 4) == SGL_LAST_SEGMENT && (sgl1.length == 16 || sgl1.length == 32);
    endfunction

    // a command as the engine will see it, from the SQE in host memory
    static function command_c parse_command(int connection, longint unsigned sqe_address);
      command_c command = new;
      buffer_c raw = new;
      descriptor_t sgl1;
      for (int index = 0; index < 64; index++) begin
        command.sqe[index] = read_byte(sqe_address + 64'(index));
        raw.bytes.push_back(command.sqe[index]);
      end
      command.connection = connection;
      command.cid = int'(raw.get_le(2, 2));
      command.data_length = int'(raw.get_le(16, 4));
      sgl1.address = raw.get_le(24, 8);
      sgl1.length = int'(raw.get_le(32, 4));
      sgl1.identifier = raw.bytes[39];
      command.in_capsule = goes_in_capsule(sgl1, command.data_length, connections[connection]);
      data_blocks(command, sgl1);

      // the capsule of a FAILED slot goes without data
      if (command.sgl_error)
        command.in_capsule = 0;
      command.state = STATE_CAPSULE;
      command.current_offset = 0;
      return command;
    endfunction

    // PDUs

    // data bytes [offset, offset + length) as the assembler sees them: a failing word reads as zeros
    static function bit command_data(command_c command, int offset, int length, buffer_c data);
      bit error = 0;
      int start = 0;
      foreach (command.block_length[block]) begin
        int low = offset > start ? offset : start;
        int high = offset + length < start + command.block_length[block] ? offset + length
                                                                          : start + command.block_length[block];
        for (int position = low; position < high; position++) begin
          longint unsigned address = command.block_address[block] + longint'(position - start);
          if (word_fails(address)) begin
            data.bytes.push_back(8'h00);
            error = 1;
          end else begin
            data.bytes.push_back(read_byte(address));
          end
        end
        start += command.block_length[block];
      end
      if (data.bytes.size() != length)
        fail($sformatf("bench: data of CID %04h ends short of %0d", command.cid, offset + length));
      return error;
    endfunction

    // header digest, pad to PDO, data and its digest
    static function void finish_pdu(pdu_c pdu, connection_t c, int hlen, bit has_data, buffer_c data);
      int pdo = int'(pdu.bytes[3]);
      if (c.header_digest)
        pdu.push_le(64'(crc32c(pdu, 0, hlen)), 4);
      if (!has_data)
        return;
      while (pdu.bytes.size() < pdo)
        pdu.bytes.push_back(8'h00);
      foreach (data.bytes[index])
        pdu.bytes.push_back(data.bytes[index]);
      if (c.data_digest) begin
        int unsigned digest = crc32c(data, 0, data.bytes.size());
        pdu.push_le(64'(pdu.error ? ~digest : digest), 4);
      end
    endfunction

    static function void common_header(pdu_c pdu, byte unsigned kind, byte unsigned flags, int hlen, int pdo, int plen);
      pdu.bytes.push_back(kind);
      pdu.bytes.push_back(flags);
      pdu.bytes.push_back(byte'(hlen));
      pdu.bytes.push_back(byte'(pdo));
      pdu.push_le(64'(plen), 4);
    endfunction

    static function pdu_c capsule_pdu(command_c command);
      connection_t c = connections[command.connection];
      pdu_c pdu = new;
      buffer_c data = new;
      byte unsigned flags;
      int pdo;
      int plen;
      pdu.connection = command.connection;
      pdu.cid = command.cid;
      if (command.in_capsule) begin
        pdu.error = command_data(command, 0, command.data_length, data);
        pdo = data_offset(c, HLEN_CAPSULE);
        plen = pdo + command.data_length + digest_bytes(c.data_digest);
        flags = (c.header_digest ? FLAG_HDGSTF : 8'h00) | (c.data_digest ? FLAG_DDGSTF : 8'h00);
      end else begin
        pdo = 0;
        plen = HLEN_CAPSULE + digest_bytes(c.header_digest);
        flags = c.header_digest ? FLAG_HDGSTF : 8'h00;
      end
      common_header(pdu, CAPSULE_CMD, flags, HLEN_CAPSULE, pdo, plen);
      for (int index = 0; index < 64; index++) begin
        if (index >= 16 && index < 24)
          pdu.bytes.push_back(8'h00);
        else if (index >= 24 && index < 40)
          break;
        else
          pdu.bytes.push_back(command.sqe[index]);
      end
      pdu.push_le(0, 8);
      pdu.push_le(64'(command.data_length), 4);
      pdu.push_le(0, 3);
      pdu.bytes.push_back(command.in_capsule ? SGL_ID_IN_CAPSULE : SGL_ID_TRANSPORT);
      for (int index = 40; index < 64; index++)
        pdu.bytes.push_back(command.sqe[index]);
      finish_pdu(pdu, c, HLEN_CAPSULE, command.in_capsule, data);
      if (pdu.bytes.size() != plen)
        fail($sformatf("bench: capsule of CID %04h built as %0d bytes, PLEN %0d", command.cid, pdu.bytes.size(), plen));
      return pdu;
    endfunction

    // index of the block that holds a data offset, and its start
    static function int block_index(command_c command, int offset, output int start);
      start = 0;
      foreach (command.block_length[block]) begin
        if (offset < start + command.block_length[block])
          return block;
        start += command.block_length[block];
      end
      return -1;
    endfunction

    // The plan is made as soon as its first byte lies in a known block, so an H2CData PDU ends at
    // MAXH2CDATA, at the end of the R2T, or at the end of the block that holds its first byte or of the
    // one after it, whichever the walker had filled. longest picks the second.
    static function int plan_h2c_length(command_c command, int offset, int r2t_end, int max_h2c_data, bit longest);
      int start;
      int block = block_index(command, offset, start);
      int limit;
      int pdu_end;
      if (block < 0) begin
        fail($sformatf("bench: offset %0d beyond the blocks of CID %04h", offset, command.cid));
        return r2t_end - offset;
      end
      limit = start + command.block_length[block];
      if (longest && block + 1 < command.block_length.size())
        limit += command.block_length[block + 1];
      pdu_end = offset + max_h2c_data;
      if (r2t_end < pdu_end)
        pdu_end = r2t_end;
      if (limit < pdu_end)
        pdu_end = limit;
      return pdu_end - offset;
    endfunction

    static function bit h2c_length_allowed(command_c command, int offset, int length);
      int max_h2c_data = connections[command.connection].max_h2c_data;
      return length == plan_h2c_length(command, offset, command.r2t_end, max_h2c_data, 0)
             || length == plan_h2c_length(command, offset, command.r2t_end, max_h2c_data, 1);
    endfunction

    static function pdu_c h2c_pdu(command_c command, int ttag, int offset, int length, bit last);
      connection_t c = connections[command.connection];
      pdu_c pdu = new;
      buffer_c data = new;
      byte unsigned flags;
      int pdo = data_offset(c, HLEN_H2C);
      int plen = pdo + length + digest_bytes(c.data_digest);
      pdu.connection = command.connection;
      pdu.cid = command.cid;
      pdu.error = command_data(command, offset, length, data);
      flags = (c.header_digest ? FLAG_HDGSTF : 8'h00) | (c.data_digest ? FLAG_DDGSTF : 8'h00);
      if (last)
        flags |= FLAG_LAST_PDU;
      common_header(pdu, H2C_DATA, flags, HLEN_H2C, pdo, plen);
      pdu.push_le(64'(command.cid), 2);
      pdu.push_le(64'(ttag), 2);
      pdu.push_le(64'(offset), 4);
      pdu.push_le(64'(length), 4);
      pdu.push_le(0, 4);
      finish_pdu(pdu, c, HLEN_H2C, 1, data);
      return pdu;
    endfunction

    // expected PDUs of one R2T with every block known in time, queued behind the command's earlier PDUs
    static function void expect_h2c(command_c command, int ttag, int r2to, int r2tl);
      int offset = r2to;
      int r2t_end = r2to + r2tl;
      while (offset < r2t_end) begin
        int length = plan_h2c_length(command, offset, r2t_end, connections[command.connection].max_h2c_data, 1);
        command.expected.push_back(h2c_pdu(command, ttag, offset, length, offset + length == r2t_end));
        offset += length;
      end
    endfunction

    // R2T acceptance

    static function bit r2t_accepted(command_c command, int connection, bit [127:0] header);
      int cccid = int'(header[15:0]);
      longint r2to = longint'(header[63:32]);
      longint r2tl = longint'(header[95:64]);
      if (command == null)
        return 0;
      return command.state == STATE_WAIT && connection == command.connection && cccid[15:8] == command.cid[15:8]
             && r2tl >= 1 && r2to + r2tl <= longint'(command.data_length) && r2to >= longint'(command.current_offset);
    endfunction

    // a PDU of the model's file against the bench's own
    static function void compare_file(pdu_c expected, int start);
      int length = int'(file_words[start + 1]);
      if (int'(file_words[start][23:16]) != expected.connection || file_words[start][24] != expected.error
          || length != expected.bytes.size()) begin
        fail($sformatf("vectors: model and bench differ on a PDU of CID %04h (%0d or %0d bytes)", expected.cid,
                       length, expected.bytes.size()));
        return;
      end
      for (int index = 0; index < length; index++)
        if (file_words[start + 2 + index / 4][8 * (index % 4) +: 8] != expected.bytes[index]) begin
          fail($sformatf("vectors: model and bench differ at byte %0d of a PDU of CID %04h", index, expected.cid));
          return;
        end
    endfunction

    static function int current_offset_after(command_c command, int offset);
      int start;
      int block = block_index(command, offset, start);
      if (block < 0)
        return command.data_length;
      return start;
    endfunction

    static function bit [127:0] r2t_header(int cccid, int ttag, int r2to, int r2tl);
      bit [127:0] header = '0;
      header[15:0] = cccid[15:0];
      header[31:16] = ttag[15:0];
      header[63:32] = r2to;
      header[95:64] = r2tl;
      return header;
    endfunction
  endclass

  // Host software: builds SQEs, SGL lists and data buffers, and registers each command with the model.
  class host;
    static int sq_tail[64];
    static int free_slots[$];
    static int first_slot;
    static int cid_high = 8'h31;
    static longint unsigned data_next = 64'h0000_0001_0000_0000;
    static longint unsigned list_next = 64'h0000_0000_4000_0000;

    static function connection_t settings(int connection, int max_h2c_data, int icd_size, int cpda = 0,
                                             bit header_digest = 1, bit data_digest = 1);
      connection_t c;
      c.sq_base = 64'h0000_0000_1000_0000 + 64'(connection) * 64'h1_0000;
      c.sq_entries = 15;
      c.max_h2c_data = max_h2c_data;
      c.icd_size = icd_size;
      c.cpda = cpda;
      c.header_digest = header_digest;
      c.data_digest = data_digest;
      return c;
    endfunction

    // every slot free, handed out from the run's first slot on
    static function void free_every_slot();
      free_slots.delete();
      for (int slot = 0; slot < 256; slot++)
        free_slots.push_back((first_slot + slot) % 256);
    endfunction

    static function int allocate_cid();
      int low;
      if (free_slots.size() == 0) begin
        fail("bench: no free CID");
        return 0;
      end
      low = free_slots.pop_front();
      cid_high = (cid_high + 1) & 8'hFF;
      return cid_high << 8 | low;
    endfunction

    static function longint unsigned data_block(int length, int offset);
      longint unsigned address = ((data_next + 64'hFFF) & ~64'hFFF) + 64'(offset);
      data_next = address + 64'(length);
      return address;
    endfunction

    static function descriptor_t data_descriptor(longint unsigned address, int length);
      descriptor_t d;
      d.address = address;
      d.length = length;
      d.identifier = 8'h00;
      return d;
    endfunction

    static function descriptor_t write_list_at(descriptor_t entries[$], byte unsigned identifier,
                                                  longint unsigned address);
      descriptor_t d;
      buffer_c raw = new;
      foreach (entries[index])
        model::pack_descriptor(raw, entries[index]);
      d.address = address;
      d.length = raw.bytes.size();
      d.identifier = identifier;
      model::write_bytes(d.address, raw);
      return d;
    endfunction

    static function descriptor_t write_list(descriptor_t entries[$], byte unsigned identifier, int list_offset = 0);
      descriptor_t d = write_list_at(entries, identifier, list_next + 64'(list_offset));
      list_next += 64'h1000;
      return d;
    endfunction

    // a Last Segment list of count blocks, each block at offset past a 4 KiB page
    static function descriptor_t block_list(int count, int length, int offset, int list_offset = 0);
      descriptor_t entries[$];
      for (int index = 0; index < count; index++)
        entries.push_back(data_descriptor(data_block(length, offset), length));
      return write_list(entries, 8'h30, list_offset);
    endfunction

    // a Last Segment list of count 1 KiB blocks that follow each other in one buffer at offset past a 4 KiB page
    static function descriptor_t buffer_list(int count, int offset);
      descriptor_t entries[$];
      longint unsigned address = data_block(1024 * count, offset);
      for (int index = 0; index < count; index++)
        entries.push_back(data_descriptor(address + 64'(1024 * index), 1024));
      return write_list(entries, 8'h30);
    endfunction

    // a Segment list of first blocks whose last entry leads to a Last Segment list of second blocks
    static function descriptor_t chained_list(int first, int second, int length, int offset);
      descriptor_t entries[$];
      descriptor_t tail = block_list(second, length, offset);
      for (int index = 0; index < first; index++)
        entries.push_back(data_descriptor(data_block(length, offset), length));
      entries.push_back(tail);
      return write_list(entries, 8'h20);
    endfunction

    static function command_c post_command(int connection, int cid, int data_length, descriptor_t sgl1,
                                              int r2t_piece = 0, bit hold = 0, bit ring = 1, bit sgl_error = 0);
      buffer_c sqe = new;
      longint unsigned address = connections[connection].sq_base + 64'(64 * sq_tail[connection]);
      command_c command;
      sqe.bytes.push_back(8'h01);
      sqe.bytes.push_back(8'h40);
      sqe.push_le(64'(cid), 2);
      sqe.push_le(1, 4);
      sqe.push_le(0, 8);
      sqe.push_le(64'(data_length), 4);
      sqe.push_le(0, 4);
      model::pack_descriptor(sqe, sgl1);
      for (int index = 40; index < 64; index++)
        sqe.bytes.push_back(byte'($urandom));
      model::write_bytes(address, sqe);
      command = model::parse_command(connection, address);
      command.r2t_piece = r2t_piece;
      command.r2t_hold = hold;
      if (command.sgl_error != sgl_error)
        fail($sformatf("bench: CID %04h has %s SGL error", cid, command.sgl_error ? "an" : "no"));
      if (slots[cid & 255] != null)
        fail($sformatf("bench: CID %04h posted while its slot is taken", cid));
      command.expected.push_back(model::capsule_pdu(command));
      slots[cid & 255] = command;
      capsule_order[connection].push_back(cid);
      sq_tail[connection] = (sq_tail[connection] + 1) % (connections[connection].sq_entries + 1);
      if (ring)
        ring_doorbell(connection, sq_tail[connection]);
      return command;
    endfunction

    // a write of count 1 KiB blocks: in one Last Segment list, or a Segment chain
    static function command_c post_list_write(int connection, int count, int offset, int r2t_piece = 0,
                                                 bit chained = 0, bit hold = 0);
      descriptor_t sgl1 = chained ? chained_list(count / 2, count - count / 2, 1024, offset)
                                  : block_list(count, 1024, offset);
      return post_command(connection, allocate_cid(), 1024 * count, sgl1, r2t_piece, hold);
    endfunction

    static function command_c post_block_write(int connection, int length, int offset, int r2t_piece = 0,
                                                  bit hold = 0);
      return post_command(connection, allocate_cid(), length, data_descriptor(data_block(length, offset), length),
                          r2t_piece, hold);
    endfunction

    // a command that writes by R2T, whose R2T will be stale after an abort
    static function command_c waiting_command();
      for (int slot = 0; slot < 256; slot++)
        if (slots[slot] != null && slots[slot].data_length > 0 && !slots[slot].in_capsule)
          return slots[slot];
      fail("bench: no command by R2T open");
      return slots[0];
    endfunction
  endclass

  // Register accesses as class tasks, which Verilator does not inline at every call.
  class registers;
    static bit [31:0] context_shadow[8];
    static int selected_connection = -1;

    static task access(input bit write, input bit [9:0] address, input bit [31:0] wdata, output bit [31:0] rdata);
      register_request_t request;
      int done = register_done;
      request.write = write;
      request.address = address;
      request.data = wdata;
      register_queue.push_back(request);
      while (register_done == done)
        #(1ns);
      rdata = register_data;
    endtask

    static task write(bit [9:0] address, bit [31:0] data);
      bit [31:0] unused;
      access(1'b1, address, data, unused);
    endtask

    static task read(bit [9:0] address, output bit [31:0] data);
      access(1'b0, address, '0, data);
    endtask

    static task expect_value(bit [9:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected,
                       mask));
    endtask

    static task select(int connection);
      if (selected_connection != connection)
        write(REG_CONN_SELECT, connection);
      selected_connection = connection;
    endtask

    static task command(int connection, int command);
      bit [31:0] busy;
      int polls = 0;
      select(connection);
      write(REG_CONN_COMMAND, command);
      do begin
        read(REG_CONN_COMMAND, busy);
        polls++;
        if (polls > 50) begin
          fail($sformatf("connection command %0d on %0d stays busy", command, connection));
          return;
        end
      end while (busy[0]);
    endtask

    // CONTEXT_DATA0..7, skipping the words that already hold the value
    static task load_context(connection_t settings);
      bit [255:0] word = context_word(settings);
      for (int index = 0; index < 8; index++)
        if (context_shadow[index] != word[32 * index +: 32]) begin
          write(REG_CONTEXT_DATA + 10'(4 * index), word[32 * index +: 32]);
          context_shadow[index] = word[32 * index +: 32];
        end
    endtask

    static task write_context(int connection, connection_t settings);
      load_context(settings);
      command(connection, COMMAND_WRITE_CONTEXT);
    endtask

    static task read_context(int connection, output bit [255:0] word);
      command(connection, COMMAND_READ_CONTEXT);
      for (int index = 0; index < 8; index++) begin
        read(REG_CONTEXT_DATA + 10'(4 * index), context_shadow[index]);
        word[32 * index +: 32] = context_shadow[index];
      end
    endtask

    static task wait_error_bit(int error_bit, int limit_us);
      bit [31:0] status;
      realtime deadline = $realtime + limit_us * 1000.0;
      do begin
        read(REG_ERROR_STATUS, status);
        if ($realtime > deadline) begin
          fail($sformatf("ERROR_STATUS bit %0d not set after %0d us", error_bit, limit_us));
          return;
        end
      end while (!status[error_bit]);
    endtask

    // a released slot is freed once its job has left its list and its descriptor read has returned
    static task wait_slot_free(int slot, int limit_us, string what);
      bit [31:0] busy;
      realtime deadline = $realtime + limit_us * 1000.0;
      do begin
        read(REG_SLOT_BUSY + 10'(4 * (slot / 32)), busy);
        if ($realtime > deadline) begin
          fail($sformatf("%s: slot %0d still busy %0d us after its release", what, slot, limit_us));
          return;
        end
      end while (busy[slot % 32]);
    endtask

    static task expect_counters(string what);
      expect_value(REG_CAPSULE_COUNT, capsules_received, '1, {what, ": CAPSULE_COUNT"});
      expect_value(REG_H2C_COUNT, h2c_received, '1, {what, ": H2C_COUNT"});
      expect_value(REG_BAD_R2T_COUNT, bad_r2t_sent, '1, {what, ": BAD_R2T_COUNT"});
    endtask

    static task clear_counters();
      write(REG_CAPSULE_COUNT, 0);
      write(REG_H2C_COUNT, 0);
      write(REG_BAD_R2T_COUNT, 0);
      capsules_received = 0;
      h2c_received = 0;
      bad_r2t_sent = 0;
    endtask

    static task expect_slots_free(string what);
      for (int word = 0; word < 8; word++)
        expect_value(REG_SLOT_BUSY + 10'(4 * word), 0, '1, {what, ": SLOT_BUSY"});
      expect_value(REG_TRACKER_STATUS, 0, 32'h0000_FFFF, {what, ": TRACKER_STATUS in use"});
    endtask

    static task expect_window(int connection, int bytes, string what);
      select(connection);
      expect_value(REG_CONN_WINDOW, bytes, 32'h00FF_FFFF, $sformatf("%s: CONN_WINDOW of %0d", what, connection));
    endtask
  endclass

  // ------------------------------------------------------------------
  // target side

  // target settings and figures shared with the test sequences
  int ready_percent = 100;
  bit credit_return[64];
  bit cut_allowed;
  bit current_may_cut;
  int trigger_beat;
  int trigger_plen = 4128;
  bit trigger_hit;
  bit gapless[64];

  // an R2T as the target sends it, checked against the acceptance rule
  function automatic void send_checked_r2t(int connection, bit [127:0] header, bit expect_accept);
    command_c command = slots[int'(header[7:0])];
    bit accepted = model::r2t_accepted(command, connection, header);
    if (accepted != expect_accept)
      fail($sformatf("bench: acceptance rule gives %0d for R2T %h on connection %0d", accepted, header, connection));
    send_r2t(connection, header);
    if (!accepted) begin
      bad_r2t_sent++;
      return;
    end
    command.state = STATE_ACTIVE;
    command.r2t_ttag = int'(header[31:16]);
    command.pdu_offset = int'(header[63:32]);
    command.r2t_end = int'(header[63:32]) + int'(header[95:64]);
  endfunction

  function automatic void issue_r2t(command_c command, int connection, int r2to, int r2tl, bit expect_accept);
    int cccid = command.cid;
    send_checked_r2t(connection, model::r2t_header(cccid, int'(next_ttag), r2to, r2tl), expect_accept);
    next_ttag = (next_ttag + 1) & 16'hFFFF;
  endfunction

  // the target's next R2T for a command in WAIT
  function automatic void continue_r2ts(command_c command);
    if (use_file) begin
      while (command.script.size() != 0) begin
        scripted_r2t_c r2t = command.script.pop_front();
        send_checked_r2t(r2t.connection, r2t.header, r2t.accepted);
        if (r2t.accepted)
          break;
      end
    end else if (!command.r2t_hold && command.state == STATE_WAIT && command.r2t_next < command.data_length) begin
      int piece = command.data_length - command.r2t_next;
      if (command.r2t_piece > 0 && command.r2t_piece < piece)
        piece = command.r2t_piece;
      issue_r2t(command, command.connection, command.r2t_next, piece, 1);
      command.r2t_next += piece;
    end
  endfunction

  function automatic void complete(command_c command);
    command.state = STATE_FREE;
    if (command.expected.size() != 0)
      fail($sformatf("CID %04h completed with %0d PDUs still expected", command.cid, command.expected.size()));
    if (slots[command.cid & 255] == command)
      slots[command.cid & 255] = null;
    completed_queue.push_back(command.connection << 16 | command.cid);
  endfunction

  function automatic int commands_open();
    int count = 0;
    for (int slot = 0; slot < 256; slot++)
      if (slots[slot] != null)
        count++;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // bench agents' queues

  function automatic void give_credit(int connection, int bytes);
    credit_request_t request;
    while (bytes > 0) begin
      request.connection = connection;
      request.bytes = bytes > CREDIT_MAX ? CREDIT_MAX : bytes;
      credit_queue.push_back(request);
      bytes -= request.bytes;
    end
  endfunction

  function automatic void send_r2t(int connection, bit [127:0] header);
    r2t_request_t request;
    request.connection = connection;
    request.header = header;
    r2t_queue.push_back(request);
  endfunction

  function automatic void ring_doorbell(int connection, int tail);
    doorbell_request_t request;
    request.connection = connection;
    request.tail = tail;
    doorbell_queue.push_back(request);
  endfunction

  // forget every command, as after a reset that aborts them all
  function automatic void drop_all_commands();
    for (int slot = 0; slot < 256; slot++)
      slots[slot] = null;
    for (int connection = 0; connection < 64; connection++)
      capsule_order[connection].delete();
    completed_queue.delete();
  endfunction

endpackage
