// ----------------------------------------------------------------------------
// ftu_engine_wrap_tb.sv  Engine test of overflow records and idle
// ----------------------------------------------------------------------------

module ftu_engine_wrap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ftu_model::*;

  localparam int BANKS     = 8;
  localparam int BANK_ID   = 5;
  localparam int BW        = 12 - $clog2(BANKS);
  localparam int HALF_PS   = 370;
  localparam int SAMPLE_PS = 10;
  localparam int DRIVE_PS  = 60;

  // --------------------------------------------------------------------------
  // Engine under test
  // --------------------------------------------------------------------------

  logic          clk;
  logic          rst;
  logic          upd_valid;
  logic [BW-1:0] upd_bucket;
  logic [30:0]   upd_sig;
  logic [15:0]   upd_len;
  logic [15:0]   upd_last_seen;
  logic [7:0]    upd_flags;
  wire  [3:0]    queue_used;
  logic          scan_valid;
  logic [1:0]    scan_kind;
  logic [BW-1:0] scan_bucket;
  wire           scan_ready;
  wire           scan_idle;
  logic [15:0]   now;
  logic [14:0]   timeout;
  logic          age_en;
  wire           rec_valid;
  wire  [141:0]  rec_data;
  logic          rec_ready;
  wire           idle;

  ftu_engine #(
    .BANKS   (BANKS),
    .BANK_ID (BANK_ID)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .upd_valid     (upd_valid),
    .upd_bucket    (upd_bucket),
    .upd_sig       (upd_sig),
    .upd_len       (upd_len),
    .upd_last_seen (upd_last_seen),
    .upd_flags     (upd_flags),
    .queue_used    (queue_used),
    .scan_valid    (scan_valid),
    .scan_kind     (scan_kind),
    .scan_bucket   (scan_bucket),
    .scan_ready    (scan_ready),
    .scan_idle     (scan_idle),
    .now           (now),
    .timeout       (timeout),
    .age_en        (age_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .idle          (idle)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  event          sample;
  int            errors;
  bucket_table   table_model;
  record_t       expected[$];
  record_t       received[$];
  int            ready_percent;
  random_source  rnd;
  bit            scan_only;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Clock and record port
  // --------------------------------------------------------------------------

  // The engine's outputs are sampled just before each rising edge and its
  // inputs change just after it.
  task automatic run_clock();
    forever begin
      clk = 1'b1;
      #(HALF_PS * 1ps);
      clk = 1'b0;
      #((HALF_PS - SAMPLE_PS) * 1ps);
      -> sample;
      #(SAMPLE_PS * 1ps);
    end
  endtask

  always @(sample) begin : record_port
    bit ready;
    if (rec_valid === 1'b1 && rec_ready === 1'b1)
      received.push_back(record_t'(rec_data));
    ready = (ready_percent >= 100) || rnd.chance(ready_percent);
    #((SAMPLE_PS + DRIVE_PS) * 1ps);
    rec_ready = ready;
  end

  // Scan operations do not count against idle, so while one passes the
  // pipeline with no update in the engine, idle stays high in every cycle.
  always @(sample)
    if (scan_only && idle !== 1'b1)
      fail("idle low with only a scan operation in the engine");

  task automatic next_cycle();
    @(sample);
    #((SAMPLE_PS + DRIVE_PS) * 1ps);
  endtask

  // --------------------------------------------------------------------------
  // SRAM contents, reached through the hierarchy
  // --------------------------------------------------------------------------

  function automatic int bucket_of_index(input logic [11:0] index);
    return bucket_of(index, BANKS);
  endfunction

  function automatic void poke(input logic [11:0] index, input bucket_t value);
    int bucket;
    bucket = bucket_of_index(index);
    if (bucket >> 8 == 0)
      dut.g_macro[0].u_sram.u_macro.memory[bucket & 8'hFF] = value;
    else
      dut.g_macro[1].u_sram.u_macro.memory[bucket & 8'hFF] = value;
    table_model.bucket[index] = value;
  endfunction

  function automatic bucket_t peek(input logic [11:0] index);
    int bucket;
    bucket = bucket_of_index(index);
    if (bucket >> 8 == 0)
      return dut.g_macro[0].u_sram.u_macro.memory[bucket & 8'hFF];
    return dut.g_macro[1].u_sram.u_macro.memory[bucket & 8'hFF];
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic logic [11:0] index_at(input int bucket);
    return index_of(BANK_ID, bucket, BANKS);
  endfunction

  function automatic bucket_t make_bucket(input logic [30:0] signature, input longint packets,
                                          input longint bytes, input logic [15:0] last_seen,
                                          input logic [7:0] flags);
    bucket_t b;
    b.valid     = 1'b1;
    b.signature = signature;
    b.packets   = 32'(packets);
    b.bytes     = 40'(bytes);
    b.last_seen = last_seen;
    b.flags     = flags;
    return b;
  endfunction

  // one update in the cycle after the call
  task automatic drive_update(input logic [11:0] index, input logic [30:0] signature,
                              input int length, input logic [15:0] last_seen,
                              input logic [7:0] flags);
    upd_valid     = 1'b1;
    upd_bucket    = BW'(bucket_of_index(index));
    upd_sig       = signature;
    upd_len       = 16'(length);
    upd_last_seen = last_seen;
    upd_flags     = flags;
    now           = last_seen;
    next_cycle();
    upd_valid     = 1'b0;
    upd_bucket    = BW'(rnd.next32());
    upd_sig       = 31'(rnd.next32());
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    do begin
      next_cycle();
      cycles++;
    end while ((idle !== 1'b1 || rec_valid === 1'b1 || cycles < 12) && cycles < 2000);
    if (cycles >= 2000)
      fail("engine never idle");
  endtask

  // a single update, applied alone and predicted exactly
  task automatic update_alone(input logic [11:0] index, input logic [30:0] signature,
                              input int length, input logic [15:0] last_seen,
                              input logic [7:0] flags);
    update_t u;
    record_t r;
    u.index     = index;
    u.signature = signature;
    u.packets   = 32'd1;
    u.bytes     = 40'(length);
    u.last_seen = last_seen;
    u.flags     = flags;
    if (table_model.update(u, r))
      expected.push_back(r);
    drive_update(index, signature, length, last_seen, flags);
    wait_idle();
  endtask

  task automatic scan_alone(input logic [1:0] kind, input logic [11:0] index);
    record_t r;
    int      cycles;
    if (table_model.scan(kind, index, now, timeout, age_en, r))
      expected.push_back(r);
    scan_only   = 1'b1;
    scan_valid  = 1'b1;
    scan_kind   = kind;
    scan_bucket = BW'(bucket_of_index(index));
    cycles      = 0;
    do begin
      @(sample);
      cycles++;
    end while (scan_ready !== 1'b1 && cycles < 200);
    #((SAMPLE_PS + DRIVE_PS) * 1ps);
    if (cycles >= 200)
      fail("scan operation never taken");
    scan_valid = 1'b0;
    wait_idle();
    scan_only  = 1'b0;
  endtask

  // records so far against the model, in order, and the SRAM word
  task automatic compare(input string what, input logic [11:0] index);
    bucket_t actual;
    if (received.size() != expected.size())
      fail($sformatf("%s: %0d records, expected %0d", what, received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++)
      if (received[i] !== expected[i])
        fail($sformatf("%s: record %0d is %s, expected %s", what, i, record_text(received[i]),
                       record_text(expected[i])));
    actual = peek(index);
    if (actual !== table_model.bucket[index])
      fail($sformatf("%s: bucket holds packets %0d bytes %0d valid %0d, expected packets %0d bytes %0d valid %0d",
                     what, actual.packets, actual.bytes, actual.valid, table_model.bucket[index].packets,
                     table_model.bucket[index].bytes, table_model.bucket[index].valid));
    received.delete();
    expected.delete();
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Packets and bytes one below and at the wrap, alone.
  task automatic case_single_updates();
    logic [11:0] index;

    // packets reach 2^32 - 1, then 2^32
    index = index_at(3);
    poke(index, make_bucket(31'h1234_5678, PACKETS_LIMIT - 2, 1000, 16'h0100, 8'h01));
    update_alone(index, 31'h1234_5678, 100, 16'h0101, 8'h02);
    compare("packets to 2^32 - 1", index);
    update_alone(index, 31'h1234_5678, 60, 16'h0102, 8'h04);
    compare("packets to 2^32", index);
    scan_alone(SCAN_FLUSH, index);
    compare("flush after the packet wrap", index);

    // bytes reach 2^40 - 1, then 2^40
    index = index_at(257);
    poke(index, make_bucket(31'h0ABC_DEF0, 5, BYTES_LIMIT - 101, 16'h0200, 8'h10));
    update_alone(index, 31'h0ABC_DEF0, 100, 16'h0201, 8'h20);
    compare("bytes to 2^40 - 1", index);
    update_alone(index, 31'h0ABC_DEF0, 1, 16'h0202, 8'h40);
    compare("bytes to 2^40", index);
    update_alone(index, 31'h0ABC_DEF0, 1518, 16'h0203, 8'h80);
    compare("restarted bucket counts on", index);
    scan_alone(SCAN_FLUSH, index);
    compare("flush after the byte wrap", index);

    // both counters at their limit by one update
    index = index_at(100);
    poke(index, make_bucket(31'h7FFF_FFFF, PACKETS_LIMIT - 1, BYTES_LIMIT - 10, 16'hFFFF, 8'hFF));
    update_alone(index, 31'h7FFF_FFFF, 10, 16'h0000, 8'h00);
    compare("both counters wrap", index);

    // a colliding flow evicts as a collision even at the limits
    index = index_at(511);
    poke(index, make_bucket(31'h0000_0001, PACKETS_LIMIT - 1, BYTES_LIMIT - 1, 16'h0300, 8'h01));
    update_alone(index, 31'h0000_0002, 64, 16'h0301, 8'h02);
    compare("collision at the limits", index);

    // an invalid bucket is replaced whatever its counts
    index = index_at(256);
    begin
      bucket_t junk;
      junk       = make_bucket(31'h0000_0003, PACKETS_LIMIT - 1, BYTES_LIMIT - 1, 16'h0400, 8'hFF);
      junk.valid = 1'b0;
      poke(index, junk);
    end
    update_alone(index, 31'h0000_0003, 64, 16'h0401, 8'h02);
    compare("invalid bucket near the limits", index);
    scan_alone(SCAN_FLUSH, index);
    compare("flush of the new bucket", index);
  endtask

  // Back-to-back updates of one flow across the wrap: coalescing decides
  // where the record splits, so the record must hold the preload plus a
  // leading run of the updates and the bucket the rest.
  task automatic case_burst(input string what, input int bucket, input longint packets,
                            input longint bytes, input int count, input int length);
    logic [11:0] index;
    longint      record_packets;
    longint      record_bytes;
    longint      rest_bytes;
    int          taken;
    bucket_t     final_bucket;
    record_t     r;
    index = index_at(bucket);
    poke(index, make_bucket(31'h2222_3333, packets, bytes, 16'h0500, 8'h01));
    for (int i = 0; i < count; i++)
      drive_update(index, 31'h2222_3333, length + i, 16'h0500 + 16'(i), 8'(1 << (i % 8)));
    wait_idle();
    scan_alone(SCAN_FLUSH, index);
    expected.delete();
    if (received.size() != 2) begin
      fail($sformatf("%s: %0d records, expected an overflow and a flush", what, received.size()));
      received.delete();
      return;
    end
    r = received[0];
    if (r.reason != REASON_OVERFLOW)
      fail($sformatf("%s: first record %s", what, record_text(r)));
    taken          = int'(longint'(r.packets) - packets);
    record_packets = packets;
    record_bytes   = bytes;
    for (int i = 0; i < taken && i < count; i++) begin
      record_packets += 1;
      record_bytes   += length + i;
    end
    rest_bytes = 0;
    for (int i = taken; i < count; i++)
      rest_bytes += length + i;
    if (taken < 0 || taken >= count || longint'(r.bytes) != record_bytes ||
        (record_packets + longint'(count - taken) < PACKETS_LIMIT && record_bytes + rest_bytes < BYTES_LIMIT))
      fail($sformatf("%s: overflow record %s does not split the updates at the limit", what, record_text(r)));
    r = received[1];
    if (r.reason != REASON_FLUSH || longint'(r.packets) != longint'(count - taken))
      fail($sformatf("%s: restarted bucket flushed as %s, expected %0d packets", what, record_text(r),
                     count - taken));
    if (longint'(r.bytes) != rest_bytes || r.last_seen != 16'h0500 + 16'(count - 1))
      fail($sformatf("%s: restarted bucket %s, expected %0d bytes", what, record_text(r), rest_bytes));
    final_bucket = peek(index);
    if (final_bucket.valid !== 1'b0)
      fail($sformatf("%s: bucket still valid after its flush", what));
    table_model.bucket[index] = '0;
    received.delete();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    errors        = 0;
    rnd           = new(5);
    table_model   = new();
    ready_percent = 100;
    scan_only     = 1'b0;
    clk           = 1'b0;
    rst           = 1'b1;
    upd_valid     = 1'b0;
    upd_bucket    = '0;
    upd_sig       = '0;
    upd_len       = '0;
    upd_last_seen = '0;
    upd_flags     = '0;
    scan_valid    = 1'b0;
    scan_kind     = SCAN_AGE;
    scan_bucket   = '0;
    now           = '0;
    timeout       = '0;
    age_en        = 1'b0;
    rec_ready     = 1'b1;
    fork
      run_clock();
      begin
        #(100us);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    repeat (20) next_cycle();
    rst = 1'b0;
    for (int a = 0; a < 256; a++) begin
      dut.g_macro[0].u_sram.u_macro.memory[a] = '0;
      dut.g_macro[1].u_sram.u_macro.memory[a] = '0;
    end
    repeat (20) next_cycle();

    case_single_updates();
    case_burst("packet wrap in a burst", 40, PACKETS_LIMIT - 3, 5000, 6, 100);
    ready_percent = 30;
    case_burst("byte wrap in a burst", 300, 7, BYTES_LIMIT - 400, 8, 90);
    case_burst("packet wrap in a burst, records held", 41, PACKETS_LIMIT - 1, 77, 5, 64);

    $display("errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
