// Directed tests of the compressed output port against a slow or stopped reader.
`timescale 1ns/1ps

module hebe_hre_output_tb;

  import sldc_decoder_pkg::*;
  import hebe_bench_pkg::*;

  // REGISTERS
  localparam logic [11:0] REG_COMMAND    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_APPEND_N   = 12'h00C;
  localparam logic [11:0] REG_ERROR      = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_BYTES_IN   = 12'h020;

  localparam int COMMAND_NEW    = 1;
  localparam int COMMAND_APPEND = 2;

  localparam int STATUS_BUSY       = 1;
  localparam int STATUS_OPEN       = 2;
  localparam int STATUS_REBUILDING = 4;
  localparam int STATUS_REBUILT    = 8;
  localparam int STATUS_ERROR      = 32;

  localparam int IRQ_ERROR = 1;

  // CASE OPERATIONS
  localparam int OP_APPEND   = 8'h02;
  localparam int OP_HOST     = 8'h10;
  localparam int OP_READBACK = 8'h20;
  localparam int OP_LOOPBACK = 8'h40;
  localparam int OP_ERROR    = 8'h50;
  localparam int OP_SETTINGS = 8'h60;
  localparam int OP_PAUSE    = 8'h80;
  localparam int OP_END      = 8'hFF;

  localparam int FILE_LINES = 4096;

  // OUTPUT READY MODES
  localparam int READY_LOW     = 0;
  localparam int READY_HIGH    = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_PERCENT = 3;
  localparam int READY_TO_LAST = 4;

  // Low for 10 cycles and high for 1
  localparam int PATTERN_PERIOD = 11;

  // Cycles without a host beat taken or an output word before the ports count as hung
  localparam int HANG_LIMIT   = 5000;
  localparam int OUTPUT_LIMIT = 100000;
  localparam int QUIET_CYCLES = 300;

  localparam int SHORT_RECORDS   = 600;
  localparam int RANDOM_DATASETS = 3;
  localparam int RANDOM_RECORDS  = 1500;
  localparam int RANDOM_READY    = 30;

  // The start reaches the encoder 5 or 6 cycles after a COMMAND write
  // begins, so a hold of 20 cycles keeps the word waiting past it and the
  // shorter holds end around it.
  localparam int HOLD_PAST_START = 20;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // PORTS
  logic [31:0] host_tdata;
  logic [3:0]  host_tkeep;
  logic        host_tlast;
  logic        host_tvalid;
  wire         host_tready;
  logic [31:0] rdbk_tdata;
  logic [3:0]  rdbk_tkeep;
  logic        rdbk_tlast;
  logic        rdbk_tvalid;
  wire         rdbk_tready;
  wire  [31:0] comp_tdata;
  wire  [3:0]  comp_tkeep;
  wire         comp_tlast;
  wire         comp_tvalid;
  logic        comp_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  hebe_hre dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_tdata  (host_tdata),
    .host_tkeep  (host_tkeep),
    .host_tlast  (host_tlast),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready),
    .rdbk_tdata  (rdbk_tdata),
    .rdbk_tkeep  (rdbk_tkeep),
    .rdbk_tlast  (rdbk_tlast),
    .rdbk_tvalid (rdbk_tvalid),
    .rdbk_tready (rdbk_tready),
    .comp_tdata  (comp_tdata),
    .comp_tkeep  (comp_tkeep),
    .comp_tlast  (comp_tlast),
    .comp_tvalid (comp_tvalid),
    .comp_tready (comp_tready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string  test_name;
  int     seed;
  longint cycle;
  bit     checking;
  int     cases_run;

  // RANDOM
  // The output ready has a generator of its own, so the data does not
  // depend on the order in which the two drivers run at an edge.
  int unsigned random_state;
  int unsigned ready_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit ready_percent(int percent);
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return (ready_state % 100) < percent;
  endfunction

  function automatic void fail(string text);
    bench_log::fail(text);
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DATASET
  string        case_name;
  longint       case_n;
  int           case_error;
  int           host_gap;
  int           readback_stall;
  bit           host_after_rebuild;
  logic [31:0]  host_word [$];
  logic [3:0]   host_keep [$];
  bit           host_last [$];
  byte unsigned host_bytes [$];
  int           item_code [$];
  longint       item_end [$];
  logic [31:0]  readback_word [$];
  bit           readback_last [$];
  int           pause_after [int];

  function automatic void clear_dataset();
    case_n = 0;
    case_error = 0;
    host_gap = 0;
    readback_stall = 0;
    host_after_rebuild = 1'b0;
    host_word.delete();
    host_keep.delete();
    host_last.delete();
    host_bytes.delete();
    item_code.delete();
    item_end.delete();
    readback_word.delete();
    readback_last.delete();
    pause_after.delete();
  endfunction

  // A record goes out in four-byte beats, host_tlast on the last.
  function automatic void add_record(byte unsigned bytes [$]);
    int count;
    count = bytes.size();
    for (int start = 0; start < count; start += 4) begin
      logic [31:0] word;
      int lanes;
      word = 32'h0;
      lanes = (count - start < 4) ? count - start : 4;
      for (int lane = 0; lane < lanes; lane++) begin
        word[8 * lane +: 8] = bytes[start + lane];
        host_bytes.push_back(bytes[start + lane]);
      end
      host_word.push_back(word);
      host_keep.push_back(4'((1 << lanes) - 1));
      host_last.push_back(start + lanes == count);
    end
    item_code.push_back(CODE_END_RECORD);
    item_end.push_back(case_n + host_bytes.size());
  endfunction

  // Bytes from a four-letter alphabet give copies, the others literals.
  function automatic byte unsigned random_byte(int alphabet);
    return (alphabet > 0) ? byte'(8'h41 + random_next() % alphabet) : byte'(random_next());
  endfunction

  function automatic void add_random_record(int length, int alphabet);
    byte unsigned bytes [$];
    for (int index = 0; index < length; index++)
      bytes.push_back(random_byte(alphabet));
    add_record(bytes);
  endfunction

  // CASE FILES
  logic [39:0] file_lines [0:FILE_LINES-1];

  function automatic void load_append(string name);
    int cursor;
    for (int line = 0; line < FILE_LINES; line++)
      file_lines[line] = {8'hFF, 32'h0};
    $readmemh({"tests/cases/", name, ".hex"}, file_lines);
    clear_dataset();
    cursor = 0;
    while (cursor < FILE_LINES) begin
      int op;
      logic [31:0] value;
      op = int'(file_lines[cursor][39:32]);
      value = file_lines[cursor][31:0];
      cursor++;
      if (op == OP_END) break;
      case (op & 8'hF0)
        8'h00: begin
          if (op == OP_APPEND) case_n = longint'(value);
          else fail($sformatf("%s: operation %02h is not used by this testbench", name, op));
        end
        OP_HOST: begin
          host_word.push_back(value);
          host_keep.push_back(4'((1 << ((op & 3) + 1)) - 1));
          host_last.push_back((op & 4) != 0);
          for (int lane = 0; lane <= (op & 3); lane++)
            host_bytes.push_back(value[8 * lane +: 8]);
          if (op & 4) begin
            item_code.push_back(CODE_END_RECORD);
            item_end.push_back(case_n + host_bytes.size());
          end
        end
        OP_READBACK: begin
          readback_word.push_back(value);
          readback_last.push_back(op & 1);
        end
        OP_LOOPBACK: ;
        OP_ERROR: case_error = int'(value);
        OP_SETTINGS: begin
          host_gap = int'(value[31:24]);
          readback_stall = int'(value[15:8]);
          host_after_rebuild = value[2];
        end
        OP_PAUSE: pause_after[int'(value[15:0])] = int'(value[31:16]);
        default: fail($sformatf("%s: unknown operation %02h", name, op));
      endcase
    end
    if (case_n == 0 || readback_word.size() == 0 || case_error != 0)
      fail($sformatf("%s is not a good append", name));
  endfunction

  // MONITORS
  logic [31:0] got_word [$];
  bit          got_last [$];
  int          got_tlasts;
  longint      host_beats_taken;
  longint      readback_words_taken;
  longint      closed_cycle;
  longint      start_cycle;     // first cycle with host_tready low after the last COMMAND write

  always @(posedge clk) begin
    if (checking && comp_tvalid === 1'b1 && comp_tready) begin
      got_word.push_back(comp_tdata);
      got_last.push_back(comp_tlast);
      if (comp_tlast) got_tlasts++;
      if (comp_tkeep !== 4'hF)
        fail($sformatf("comp_tkeep %b on output word %0d", comp_tkeep, got_word.size() - 1));
      if (^comp_tdata === 1'bx)
        fail($sformatf("unknown bits in output word %0d", got_word.size() - 1));
    end
    if (host_tvalid && host_tready === 1'b1)
      host_beats_taken++;
    if (host_tready !== 1'b1) begin
      if (closed_cycle < command_cycle) start_cycle = cycle;
      closed_cycle = cycle;
    end
    if (rdbk_tvalid && rdbk_tready === 1'b1)
      readback_words_taken++;
  end

  // AXI4-Stream handshake: an offered word stays, unchanged, until it is taken.
  bit          offered;
  logic [31:0] offered_data;
  logic        offered_last;
  int          handshake_faults;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      offered <= 1'b0;
    end else begin
      if (checking && offered) begin
        if (comp_tvalid !== 1'b1 || comp_tdata !== offered_data || comp_tlast !== offered_last) begin
          handshake_faults++;
          fail($sformatf("comp_tvalid %b, comp_tdata %08h, comp_tlast %b while the word %08h, tlast %b waits untaken",
                         comp_tvalid, comp_tdata, comp_tlast, offered_data, offered_last));
        end
      end
      offered <= comp_tvalid === 1'b1 && comp_tready === 1'b0;
      offered_data <= comp_tdata;
      offered_last <= comp_tlast;
    end
  end

  // OUTPUT READY
  int ready_mode;
  int ready_level;
  int ready_phase;

  // Inputs change on the falling edge, away from the design's gated clocks.
  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH:    comp_tready <= 1'b1;
      READY_PATTERN: comp_tready <= (ready_phase % PATTERN_PERIOD) == PATTERN_PERIOD - 1;
      READY_PERCENT: comp_tready <= ready_percent(ready_level);
      READY_TO_LAST: comp_tready <= !(comp_tvalid === 1'b1 && comp_tlast === 1'b1);
      default:       comp_tready <= 1'b0;
    endcase
    ready_phase++;
  end

  // APB
  int          apb_completions;
  logic [31:0] apb_sampled_data;
  bit          apb_sampled_error;
  bit          apb_busy;
  longint      command_cycle;
  bit          command_written;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && presetn === 1'b1 && apb_pready === 1'b1) begin
      apb_completions++;
      apb_sampled_data = apb_prdata;
      apb_sampled_error = apb_pslverr;
    end
  end

  // The master side starts and ends transfers on falling pclk edges.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] value, output logic [31:0] read_data,
                              output bit error);
    int taken_before;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    if (write && address == REG_COMMAND) command_cycle = cycle;
    @(negedge pclk);
    apb_penable = 1'b1;
    taken_before = apb_completions;
    error = 1'b0;
    read_data = 32'h0;
    for (int waits = 0; waits <= 200; waits++) begin
      @(negedge pclk);
      if (apb_completions != taken_before) begin
        error = apb_sampled_error;
        read_data = apb_sampled_data;
        break;
      end
      if (waits == 200)
        fail($sformatf("APB %s of %03h got no apb_pready in 200 cycles", write ? "write" : "read",
                       address));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, value, unused, error);
    if (error) fail($sformatf("write of %08h to %03h ended with apb_pslverr", value, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_transfer(1'b0, address, 32'h0, value, error);
    if (error) fail($sformatf("read of %03h ended with apb_pslverr", address));
    if (^value === 1'bx) fail($sformatf("read of %03h returned unknown bits %08h", address, value));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what,
                     address, value, expected, mask));
  endtask

  // Core registers may lag the core by 10 pclk cycles.
  task automatic settle();
    repeat (12) @(posedge pclk);
  endtask

  task automatic wait_status(input int mask, input int value, input int limit,
                             input string what);
    logic [31:0] status;
    settle();
    for (int tries = 0; tries < limit; tries++) begin
      apb_read(REG_STATUS, status);
      if ((status & mask) == value) return;
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("%s: STATUS stays %08h, waiting for %08h under %08h", what, status, value,
                   mask));
  endtask

  // DRIVERS
  bit host_done;
  bit host_abort;
  bit readback_done;
  bit readback_abort;

  task automatic drive_host();
    longint taken_before;
    @(negedge clk);
    for (int index = 0; index < host_word.size() && !host_abort; index++) begin
      while (host_gap > 0 && (random_next() % 100) < host_gap) begin
        host_tvalid = 1'b0;
        @(negedge clk);
      end
      host_tvalid = 1'b1;
      host_tdata = host_word[index];
      host_tkeep = host_keep[index];
      host_tlast = host_last[index];
      taken_before = host_beats_taken;
      do @(negedge clk); while (!host_abort && host_beats_taken == taken_before);
    end
    host_tvalid = 1'b0;
    host_tlast = 1'b0;
    host_done = 1'b1;
  endtask

  task automatic drive_readback();
    longint taken_before;
    @(negedge clk);
    for (int index = 0; index < readback_word.size() && !readback_abort; index++) begin
      while (readback_stall > 0 && (random_next() % 100) < readback_stall) begin
        rdbk_tvalid = 1'b0;
        @(negedge clk);
      end
      rdbk_tvalid = 1'b1;
      rdbk_tdata = readback_word[index];
      rdbk_tkeep = 4'hF;
      rdbk_tlast = readback_last[index];
      taken_before = readback_words_taken;
      do @(negedge clk); while (!readback_abort && readback_words_taken == taken_before);
      if (pause_after.exists(index)) begin
        rdbk_tvalid = 1'b0;
        repeat (pause_after[index]) @(negedge clk);
      end
    end
    rdbk_tvalid = 1'b0;
    rdbk_tlast = 1'b0;
    readback_done = 1'b1;
  endtask

  // CHECKS
  sldc_decoder decoder = new();
  bit          hung;

  task automatic clear_output();
    got_word.delete();
    got_last.delete();
    got_tlasts = 0;
    host_beats_taken = 0;
    readback_words_taken = 0;
    host_abort = 1'b0;
    readback_abort = 1'b0;
    host_done = 1'b0;
    readback_done = 1'b0;
    hung = 1'b0;
  endtask

  task automatic report_hang(input string what, input int idle);
    logic [31:0] status;
    hung = 1'b1;
    apb_read(REG_STATUS, status);
    fail($sformatf("%s: no host beat taken and no output word for %0d cycles, %0d of %0d beats taken, %0d words out; host_tready %b, comp_tvalid %b, STATUS %08h",
                   what, idle, host_beats_taken, host_word.size(), got_word.size(), host_tready,
                   comp_tvalid, status));
  endtask

  // Waits for the host and readback drivers, failing if both ports stop moving.
  task automatic wait_drivers(input string what);
    longint beats_seen;
    int words_seen;
    int idle;
    beats_seen = host_beats_taken;
    words_seen = got_word.size();
    idle = 0;
    while (!(host_done && readback_done)) begin
      @(posedge clk);
      if (host_beats_taken != beats_seen || got_word.size() != words_seen) begin
        beats_seen = host_beats_taken;
        words_seen = got_word.size();
        idle = 0;
      end else begin
        idle++;
      end
      if (idle >= HANG_LIMIT && !host_done) begin
        report_hang(what, idle);
        host_abort = 1'b1;
        readback_abort = 1'b1;
        wait (host_done && readback_done);
      end
    end
  endtask

  task automatic wait_outputs(input int count, input string what);
    int waited;
    waited = 0;
    while (got_tlasts < count && waited < OUTPUT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (got_tlasts < count)
      fail($sformatf("%s: %0d of %0d comp_tlast seen after %0d cycles, %0d words", what,
                     got_tlasts, count, waited, got_word.size()));
  endtask

  // Waits until the port has offered nothing for QUIET_CYCLES.
  task automatic wait_quiet(input string what);
    int words_seen;
    int quiet;
    int waited;
    words_seen = got_word.size();
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES && waited < OUTPUT_LIMIT) begin
      @(posedge clk);
      waited++;
      if (got_word.size() != words_seen || comp_tvalid !== 1'b0) begin
        words_seen = got_word.size();
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (quiet < QUIET_CYCLES)
      fail($sformatf("%s: the output port is still busy after %0d cycles", what, waited));
  endtask

  task automatic start_new(input string what);
    wait_status(STATUS_BUSY, 0, 3000, {what, " BUSY before the start"});
    apb_write(REG_COMMAND, COMMAND_NEW);
    wait_start(what);
  endtask

  // Host beats offered before the start reaches the host port would join the old dataset.
  task automatic wait_start(input string what);
    while (closed_cycle < command_cycle && cycle < command_cycle + 100) @(posedge clk);
    if (closed_cycle < command_cycle)
      fail($sformatf("%s: host_tready did not fall after the start", what));
  endtask

  task automatic wait_open(input string what);
    int waited;
    waited = 0;
    while (host_tready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (host_tready !== 1'b1)
      fail($sformatf("%s: the host port has not opened after %0d cycles", what, waited));
  endtask

  task automatic check_dataset_end(input string what);
    settle();
    expect_register(REG_BYTES_IN, 32'hFFFF_FFFF, host_bytes.size(), {what, " BYTES_IN"});
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_OPEN | STATUS_ERROR, STATUS_OPEN,
                    {what, " STATUS"});
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 0, {what, " ERROR"});
  endtask

  // RUNS
  // One-byte records back to back against a port that takes one word in 11.
  task automatic run_short_records();
    byte unsigned letters [3] = '{8'h41, 8'h42, 8'h43};
    clear_dataset();
    clear_output();
    case_name = "one-byte records, comp_tready 1 in 11";
    ready_mode = READY_LOW;
    start_new(case_name);
    wait_open(case_name);
    ready_phase = 0;
    ready_mode = READY_PATTERN;
    for (int record = 0; record < SHORT_RECORDS; record++) begin
      byte unsigned bytes [$];
      bytes.push_back(letters[record % 3]);
      add_record(bytes);
    end
    readback_done = 1'b1;
    fork
      drive_host();
    join_none
    wait_drivers(case_name);
    if (!hung) wait_outputs(item_code.size(), case_name);
    repeat (200) @(posedge clk);
    if (host_beats_taken != host_word.size())
      fail($sformatf("%s: %0d of %0d records taken", case_name, host_beats_taken,
                     host_word.size()));
    decoder.clear();
    stream_check::check_decoded(decoder, case_name, 1, got_word, got_last, host_bytes, item_code,
                                item_end, 0, 1'b0, 1'b0);
    if (!hung) check_dataset_end(case_name);
    $display("%s: %0d records, %0d words, %0d comp_tlast, cycle %0d", case_name,
             host_beats_taken, got_word.size(), got_tlasts, cycle);
    ready_mode = READY_HIGH;
    cases_run++;
  endtask

  // One- and two-byte records at random against a port ready in 30% of cycles.
  task automatic run_short_random();
    int alphabets [RANDOM_DATASETS] = '{4, 0, 2};
    for (int dataset = 0; dataset < RANDOM_DATASETS && !hung; dataset++) begin
      clear_dataset();
      clear_output();
      case_name = $sformatf("one- and two-byte records, alphabet %0d, comp_tready %0d%%",
                            alphabets[dataset], RANDOM_READY);
      ready_mode = READY_LOW;
      start_new(case_name);
      wait_open(case_name);
      ready_level = RANDOM_READY;
      ready_mode = READY_PERCENT;
      for (int record = 0; record < RANDOM_RECORDS; record++)
        add_random_record(random_range(1, 2), alphabets[dataset]);
      readback_done = 1'b1;
      fork
        drive_host();
      join_none
      wait_drivers(case_name);
      if (!hung) wait_outputs(item_code.size(), case_name);
      repeat (200) @(posedge clk);
      if (host_beats_taken != host_word.size())
        fail($sformatf("%s: %0d of %0d records taken", case_name, host_beats_taken,
                       host_word.size()));
      decoder.clear();
      stream_check::check_decoded(decoder, case_name, 1, got_word, got_last, host_bytes,
                                  item_code, item_end, 0, 1'b0, 1'b0);
      if (!hung) check_dataset_end(case_name);
      $display("%s: %0d records, %0d words, %0d comp_tlast, cycle %0d", case_name,
               item_code.size(), got_word.size(), got_tlasts, cycle);
      ready_mode = READY_HIGH;
      cases_run++;
    end
  endtask

  // HELD WORD
  // The output of the first dataset is cut at the start. Its words up to
  // and including the held word must decode as a prefix of its record, and
  // the words after them as the whole second dataset.
  byte unsigned first_bytes [$];

  function automatic int prepare_decoder(bit append);
    int error;
    decoder.clear();
    if (!append) return 0;
    error = decoder.decode(readback_word, case_n, 1'b1, 1'b0);
    if (error != 0)
      fail($sformatf("%s: the bench decoder gives rebuild error %0h (%s)", case_name, error,
                     decoder.error_text));
    decoder.error_bits = 0;
    decoder.skip_to(case_n);
    decoder.clear_events();
    decoder.history_end = case_n;
    decoder.copies = 0;
    decoder.history_copies = 0;
    return decoder.data.size();
  endfunction

  function automatic bit second_fits(int first_word, bit append);
    logic [31:0] words [$];
    int data_start;
    for (int index = first_word; index < got_word.size(); index++)
      words.push_back(got_word[index]);
    data_start = prepare_decoder(append);
    if (decoder.decode(words, -1, !append, 1'b1) != 0) return 1'b0;
    if (decoder.event_code.size() == 0 || decoder.event_word[0] != 0) return 1'b0;
    if (decoder.event_code[0] != (append ? CODE_SCHEME1 : CODE_RESET1)) return 1'b0;
    return decoder.data.size() - data_start == host_bytes.size();
  endfunction

  function automatic void check_first(int word_count);
    logic [31:0] words [$];
    sldc_decoder first;
    int error;
    int pad_index;
    for (int index = 0; index < word_count; index++)
      words.push_back(got_word[index]);
    first = new();
    error = first.decode(words, -1, 1'b1, 1'b1);
    if (error != 0 && !(error == ERROR_FORMAT && first.overrun))
      fail($sformatf("%s: the first dataset's %0d words do not decode: %s", case_name, word_count,
                     first.error_text));
    if (first.event_code.size() == 0 || first.event_code[0] != CODE_RESET1)
      fail($sformatf("%s: the first dataset's output does not start with Reset 1", case_name));
    if (first.data.size() > first_bytes.size())
      fail($sformatf("%s: %0d bytes decoded from the first dataset, %0d sent", case_name,
                     first.data.size(), first_bytes.size()));
    foreach (first.data[index]) begin
      if (index < first_bytes.size() && first.data[index] != first_bytes[index]) begin
        fail($sformatf("%s: first dataset byte %0d decodes as %02h, sent %02h", case_name, index,
                       first.data[index], first_bytes[index]));
        break;
      end
    end
    pad_index = 0;
    for (int index = 0; index < word_count; index++) begin
      bit pad_end;
      while (pad_index < first.pad_word.size() && first.pad_word[pad_index] < index)
        pad_index++;
      pad_end = pad_index < first.pad_word.size() && first.pad_word[pad_index] == index;
      if (got_last[index] != pad_end)
        fail($sformatf("%s: first dataset word %0d has comp_tlast %0d, its pad says %0d",
                       case_name, index, got_last[index], pad_end));
    end
  endfunction

  // The first dataset's record waits in the design behind a stopped port.
  // With before_percent above 0 part of it leaves first, so the held word
  // lies further into the record, and at 100 the held word is the record's
  // comp_tlast word. The start is written while the word is held, and
  // comp_tready stays low until hold cycles after the write began.
  task automatic held_case(input int length, input int before_percent, input int hold,
                           input string append_name);
    bit          append;
    int          old_count;
    int          split;
    int          data_start;
    logic [31:0] held_data;
    logic        held_last;
    int          waited;
    string       command_name;
    append = append_name != "";
    command_name = append ? "APPEND" : "NEW";

    // First dataset
    clear_dataset();
    clear_output();
    case_name = $sformatf("%0d-byte record, %0d%% out before the stop, comp_tready back %0d cycles after %s",
                          length, before_percent, hold, command_name);
    ready_mode = READY_HIGH;
    start_new(case_name);
    wait_open(case_name);
    ready_level = before_percent;
    ready_mode = (before_percent >= 100) ? READY_TO_LAST
               : (before_percent > 0) ? READY_PERCENT : READY_LOW;
    add_random_record(length, (length % 3 == 0) ? 0 : 4);
    first_bytes = host_bytes;
    readback_done = 1'b1;
    fork
      drive_host();
    join_none
    wait_drivers(case_name);
    if (hung) return;
    waited = 0;
    while (!(comp_tvalid === 1'b1 && (before_percent < 100 || comp_tlast === 1'b1))
           && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    ready_mode = READY_LOW;
    if (comp_tvalid !== 1'b1) begin
      fail($sformatf("%s: no word waits at the stopped port", case_name));
      return;
    end
    repeat (random_range(0, 40)) @(posedge clk);

    // Second dataset, started while the word waits
    if (append) begin
      load_append(append_name);
      case_name = {case_name, ", ", append_name};
      apb_write(REG_APPEND_N, 32'(case_n));
    end else begin
      clear_dataset();
      add_random_record(random_range(20, 300), 4);
    end
    @(negedge clk);
    old_count = got_word.size();
    held_data = comp_tdata;
    held_last = comp_tlast;
    if (comp_tvalid !== 1'b1 || comp_tready !== 1'b0)
      fail($sformatf("%s: no word waits when the start is written", case_name));
    host_done = 1'b0;
    readback_done = 1'b0;
    command_written = 1'b0;
    command_cycle = cycle + 64'd1_000_000_000;
    fork
      begin
        while (cycle < command_cycle + hold) @(posedge clk);
        ready_level = 50;
        ready_mode = READY_PERCENT;
      end
      begin
        wait (command_written);
        if (append) drive_readback();
        else readback_done = 1'b1;
      end
      begin
        wait (command_written);
        wait_start(case_name);
        if (host_after_rebuild)
          wait_status(STATUS_REBUILT, STATUS_REBUILT, 3000, {case_name, " rebuild before host data"});
        drive_host();
      end
    join_none
    apb_write(REG_COMMAND, append ? COMMAND_APPEND : COMMAND_NEW);
    command_written = 1'b1;
    wait_drivers(case_name);
    wait_quiet(case_name);
    ready_mode = READY_HIGH;
    if (hung) return;

    // Where the second dataset starts
    if (got_word.size() <= old_count) begin
      fail($sformatf("%s: the held word never left", case_name));
      return;
    end
    if (got_word[old_count] !== held_data || got_last[old_count] !== held_last)
      fail($sformatf("%s: the first word taken after the start is %08h tlast %0d, the held word was %08h tlast %0d",
                     case_name, got_word[old_count], got_last[old_count], held_data, held_last));
    split = -1;
    for (int first_word = old_count + 1; first_word <= old_count + 8 && split < 0; first_word++)
      if (first_word < got_word.size() && second_fits(first_word, append)) split = first_word;
    if (split < 0) begin
      fail($sformatf("%s: no output word after the held word %0d starts a good second dataset",
                     case_name, old_count));
      split = old_count + 1;
    end
    if (hold >= HOLD_PAST_START && split != old_count + 1)
      fail($sformatf("%s: %0d words of the first dataset follow the held word %0d", case_name,
                     split - old_count - 1, old_count));
    check_first(split);

    // Second dataset
    begin
      logic [31:0] second_word [$];
      bit          second_last [$];
      for (int index = split; index < got_word.size(); index++) begin
        second_word.push_back(got_word[index]);
        second_last.push_back(got_last[index]);
      end
      data_start = prepare_decoder(append);
      stream_check::check_decoded(decoder, case_name, 1, second_word, second_last, host_bytes,
                                  item_code, item_end, data_start, 1'b0, append);
    end
    if (append) begin
      wait_status(STATUS_REBUILT | STATUS_REBUILDING, STATUS_REBUILT, 3000,
                  {case_name, " rebuild end"});
      expect_register(REG_ERROR, 32'hFFFF_FFFF, 0, {case_name, " ERROR"});
      apb_write(REG_IRQ_STATUS, 32'hF);
    end else begin
      check_dataset_end(case_name);
    end
    $display("%s: host_tready fell %0d cycles after the write began, held word %0d (%08h, tlast %0d), %0d more first-dataset words, second dataset %0d words",
             case_name, start_cycle - command_cycle, old_count, held_data, held_last,
             split - old_count - 1, got_word.size() - split);
    cases_run++;
  endtask

  task automatic run_held_word();
    int lengths [5] = '{50, 173, 420, 777, 1200};
    int holds [8] = '{HOLD_PAST_START, 400, 2, 3, 4, 5, 6, 7};
    foreach (lengths[length_index]) begin
      for (int hold_index = 0; hold_index < 3; hold_index++) begin
        int hold;
        hold = holds[(3 * length_index + hold_index) % 8];
        held_case(lengths[length_index], 0, hold, "");
        if (lengths[length_index] >= 400)
          held_case(lengths[length_index], 30, holds[(length_index + hold_index) % 2], "");
      end
    end
    held_case(50, 100, HOLD_PAST_START, "");
    held_case(611, 100, 4, "");
    held_case(1200, 100, 400, "");
    held_case(300, 0, HOLD_PAST_START, "errors_good");
    held_case(200, 100, 3, "errors_good");
    held_case(1200, 30, 400, "append_n701");
    held_case(640, 0, 60, "append_n1027");
  endtask

  // MAIN
  int watchdog_cycles;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.696;
    if (!$value$plusargs("test=%s", test_name)) test_name = "short_records";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h5D3B_1E27 ^ (seed * 32'h0101_0101);
    ready_state = 32'h2C9E_4A63 ^ (seed * 32'h0001_0001);
    bench_log::run_name = test_name;
    cycle = 0;
    checking = 1'b0;
    cases_run = 0;
    ready_mode = READY_HIGH;
    ready_level = 0;
    ready_phase = 0;
    comp_tready = 1'b1;
    command_cycle = 0;
    closed_cycle = 0;
    start_cycle = 0;
    handshake_faults = 0;
    apb_busy = 1'b0;
    apb_completions = 0;
    host_beats_taken = 0;
    readback_words_taken = 0;
    got_tlasts = 0;
    host_abort = 1'b0;
    readback_abort = 1'b0;
    hung = 1'b0;

    rst_n = 1'b0;
    presetn = 1'b0;
    host_tvalid = 1'b0;
    host_tdata = 32'h0;
    host_tkeep = 4'h0;
    host_tlast = 1'b0;
    rdbk_tvalid = 1'b0;
    rdbk_tdata = 32'h0;
    rdbk_tkeep = 4'hF;
    rdbk_tlast = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    repeat (8) @(posedge clk);
    apb_write(REG_IRQ_ENABLE, IRQ_ERROR);

    case (test_name)
      "short_records": run_short_records();
      "short_random":  run_short_random();
      "held_word":     run_held_word();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    $display("%0d cases, %0d handshake faults, %0d cycles", cases_run, handshake_faults, cycle);
    if (bench_log::failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", bench_log::failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 400000;
    repeat (watchdog_cycles) @(posedge clk);
    $display("%0t watchdog: run %s still going after %0d cycles", $time, test_name,
             watchdog_cycles);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
