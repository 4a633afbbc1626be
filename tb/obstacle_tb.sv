// Obstacle extractor testbench

`timescale 1ns / 1ps

// The label watch reaches into the labeling unit, which only the RTL has, so it is compiled only with LABEL_WATCH
// defined. The bench without it sees the ports alone and also runs on netlists and on the flattened design.
`ifdef LABEL_WATCH
package label_watch_state;
  bit bound = 1'b0;
  int peak = 0;
  int allocations = 0;
  int closures = 0;
  int closure_roots = 0;
  int closure_scan_clocks = 0;
  int closure_delay_low = 1 << 30;
  int closure_delay_high = 0;
endpackage
`endif

module obstacle_tb;

  import obstacle_pkg::*;

  // case file sizes
  localparam int SCENE_WORDS = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 20;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_LISTS = 256;
  localparam int MAX_RECTS = 8192;
  localparam int MAX_POINTS = 65536;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_RECORDS = 8192;
  localparam int LINE_SLOTS = 1024;

  // scene commands
  localparam int OP_END = 0;
  localparam int OP_FRAME = 1;
  localparam int OP_NOISE = 2;
  localparam int OP_RECT = 3;
  localparam int OP_POINT = 4;
  localparam int OP_EVENT = 5;
  localparam int OP_TABLE = 6;
  localparam int OP_RESET = 7;
  localparam int OP_READY = 8;

  // frame flags
  localparam int FLAG_NO_LIST = 1;
  localparam int FLAG_CHECK_LATENCY = 2;
  localparam int FLAG_RANDOM_SKEW = 4;

  // line events
  localparam int EVENT_NO_EOL = 1;
  localparam int EVENT_LONG_LINE = 2;
  localparam int EVENT_SHORT_LINE = 3;
  localparam int EVENT_NO_SOF = 4;
  localparam int EVENT_EARLY_SOF = 5;
  localparam int EVENT_DROP_PIXEL = 6;
  localparam int EVENT_STOP = 7;

  // register map
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h02;
  localparam logic [7:0] REG_RECORD_COUNT = 8'h03;
  localparam logic [7:0] REG_LIST_LATENCY = 8'h04;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h05;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h06;
  localparam logic [7:0] REG_CONFIG = 8'h07;
  localparam logic [7:0] REG_TABLE = 8'h80;

  // STATUS fields
  localparam int STATUS_READY = 0;
  localparam int STATUS_READOUT = 1;
  localparam int STATUS_LIST_BUSY = 2;
  localparam int STATUS_FRAME_ERROR = 3;
  localparam int STATUS_ACCEPT = 4;

  // frame states
  localparam int FRAME_PENDING = 0;
  localparam int FRAME_SENT = 1;
  localparam int FRAME_CUT = 2;

  // bench timing in clocks
  localparam int RESET_CLOCKS = 6;
  localparam int SWEEP_CLOCKS = 512;
  localparam int READY_TIMEOUT = 2048;
  localparam int REG_TIMEOUT = 1024;
  localparam int READOUT_TIMEOUT = 20000;
  localparam int TAIL_CLOCKS = 8192;
  localparam int FRAME_GAP = 64;
  localparam int SHIFT_CYCLES = 800;
  localparam int SHIFT_FILL_CYCLES = 2100;
  localparam int CAPTURE_RESETS = 3;
  localparam int CAPTURE_READY_LATE = 64;
  localparam int MODE_CHANGE_EDGE = 100;
  localparam int MODE_CHANGES = 4;
  localparam int STAGGER_FLUSH_CYCLES = 4096;
  localparam int REFIT_HAMMER_ROWS = 6;
  localparam int REFIT_TARGET_ROWS = 8;
  localparam int REFIT_HAMMER_WRITES = 16;
  localparam int REFIT_SWEEP_LEAD = 8;
  localparam int STAGGER_PROBE_CYCLES = 128;
  localparam int STAGGER_BURSTS = 40;
  localparam int STAGGER_SLACK = 6;

  // scan_out is judged only while the chains still shift out their reset zeros, fewer bits than any chain
  // holds, so that the check also holds on the scan-stitched netlist
  localparam int SHIFT_QUIET_CYCLES = 32;

  // The longest chain in views/chains/obstacle_extractor.chains holds 1,988 flip-flops. The fill shifts 5% more
  // random words, so that every flip-flop holds random data before the power window opens.
  localparam int SHIFT_TOTAL_CYCLES = SHIFT_FILL_CYCLES + SHIFT_CYCLES;

  // clocks
  real period_ns = 8.695;
  real high_ns = 4.347;
  real low_ns = 4.348;
  logic clk = 1'b0;
  logic test_clk = 1'b0;
  bit clk_run = 1'b0;
  bit test_clk_run = 1'b0;
  int cycle = 0;

  // Park each clock while it is stopped, so that an idle clock costs no simulation events
  initial begin
    forever begin
      wait (clk_run);
      #(low_ns) clk = clk_run;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (test_clk_run);
      #(5.0) test_clk = test_clk_run;
      #(5.0) test_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design ports
  logic rst_n = 1'b1;
  logic [3:0] px_valid = '0;
  logic [6:0] px_disparity [4] = '{default: '0};
  logic [3:0] px_sof = '0;
  logic [3:0] px_eol = '0;
  logic obs_valid;
  logic obs_ready = 1'b1;
  logic [63:0] obs_data;
  logic obs_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  obstacle_extractor dut (
    .clk (clk),
    .rst_n (rst_n),
    .px0_valid (px_valid[0]),
    .px0_disparity (px_disparity[0]),
    .px0_sof (px_sof[0]),
    .px0_eol (px_eol[0]),
    .px1_valid (px_valid[1]),
    .px1_disparity (px_disparity[1]),
    .px1_sof (px_sof[1]),
    .px1_eol (px_eol[1]),
    .px2_valid (px_valid[2]),
    .px2_disparity (px_disparity[2]),
    .px2_sof (px_sof[2]),
    .px2_eol (px_eol[2]),
    .px3_valid (px_valid[3]),
    .px3_disparity (px_disparity[3]),
    .px3_sof (px_sof[3]),
    .px3_eol (px_eol[3]),
    .obs_valid (obs_valid),
    .obs_ready (obs_ready),
    .obs_data (obs_data),
    .obs_last (obs_last),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .test_clk (test_clk),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run state
  string test_name = "";
  bit failed = 1'b0;
  int lanes = LANES;
  int row_clocks = 60 / LANES;
  int latency_bound = 1024 + 7680 / LANES;
  int worst_list_cycles = -1;
  int list_patience = 0;
  int list_cycles_seen [MAX_LISTS];

  // case files
  logic [31:0] scene_words [SCENE_WORDS];
  logic [31:0] expect_words [EXPECT_WORDS];

  // frames of the scene
  int frame_total = 0;
  int pre_table_end = 0;
  int frame_first_command [MAX_FRAMES];
  int frame_end_command [MAX_FRAMES];
  int frame_flags [MAX_FRAMES];
  int frame_hblank [MAX_FRAMES];
  int frame_vblank [MAX_FRAMES];
  int frame_lists_before [MAX_FRAMES];
  int frame_status [MAX_FRAMES];
  int frame_last_pixel [MAX_FRAMES];
  int frame_end_cycle [MAX_FRAMES];
  int frame_latency_slack [MAX_FRAMES];
  int frames_finished = 0;
  event frame_finished;

  // expected lists
  int list_total = 0;
  int list_frame [MAX_LISTS];
  int list_flags [MAX_LISTS];
  int list_offset [MAX_LISTS];
  int list_count [MAX_LISTS];
  int list_ready_mode [MAX_LISTS];
  int list_ready_b [MAX_LISTS];
  int list_ready_c [MAX_LISTS];
  logic [31:0] expected_errors = '1;
  logic [31:0] expected_overruns = '1;

  // frame being played
  logic [31:0] noise_seed = 0;
  int noise_density = 0;
  int noise_base = 0;
  int noise_range = 1;
  int rect_total = 0;
  int rect_mask [MAX_RECTS];
  int rect_disparity [MAX_RECTS];
  int rect_x0 [MAX_RECTS];
  int rect_x1 [MAX_RECTS];
  int rect_y0 [MAX_RECTS];
  int rect_y1 [MAX_RECTS];
  int point_total = 0;
  int point_stripe [MAX_POINTS];
  int point_x [MAX_POINTS];
  int point_line [MAX_POINTS];
  int point_disparity [MAX_POINTS];
  int point_order [MAX_POINTS];
  int point_line_first [FRAME_LINES + 1];
  int event_total = 0;
  int event_stripe [MAX_EVENTS];
  int event_kind [MAX_EVENTS];
  int event_line [MAX_EVENTS];
  int event_param [MAX_EVENTS];
  int event_order [MAX_EVENTS];
  int event_line_first [FRAME_LINES + 1];
  bit stripe_no_sof [4];
  int last_line = FRAME_LINES - 1;
  bit reset_planned = 1'b0;
  int reset_where = 0;
  int reset_line = 0;
  int reset_argument = 0;

  // stripe player
  bit play_armed = 1'b0;
  bit play_active = 1'b0;
  int play_frame_index = 0;
  int play_start_cycle = 0;
  int play_hblank = 0;
  bit play_skew = 1'b0;
  int play_line = 0;
  int line_cycle = 0;
  int line_span = 1;
  int next_line_cycle = 0;
  int last_pixel_cycle = 0;
  logic [31:0] noise_state [4];
  logic [31:0] skew_state = 1;
  logic [6:0] line_pixels [4][LINE_SLOTS];
  int line_length [4];
  int line_skew [4];
  int line_drop [4];
  bit line_eol [4];
  bit line_sof [4];
  int line_first_sent [4];
  bit stripe_open [4];
  bit stripe_closed [4];
  int stripe_end [4];

  // reset control
  int reset_epoch = 0;
  int release_cycle = 0;
  int release_target = -1;
  bit reset_request = 1'b0;
  bit ready_seen = 1'b0;
  event ready_event;

  // register master
  bit master_pending = 1'b0;
  bit master_post_write = 1'b0;
  logic [7:0] master_post_address = '0;
  logic [31:0] master_post_data = '0;
  int master_not_before = 0;
  bit master_active = 1'b0;
  bit master_hold = 1'b0;
  logic [7:0] master_address = '0;
  int master_start = 0;
  int master_epoch = 0;
  int master_waited = 0;
  int tickets_issued = 0;
  int tickets_done = 0;
  event master_done;
  logic [31:0] master_results [16];
  bit master_epoch_changed [16];
  int master_present_cycles [16];
  int master_ack_cycles [16];
  bit register_epoch_changed = 1'b0;
  int register_present_cycle = 0;
  int register_ack_cycle = 0;
  int table_wait_longest = 0;
  bit request_on_port = 1'b0;
  logic [31:0] table_shadow [128];

  // table writes during a readout: what each map row must show
  localparam int ROW_UNTOUCHED = 0;
  localparam int ROW_OLD = 1;
  localparam int ROW_NEW = 2;
  localparam int ROW_GROUND = 3;
  int refit_list = -1;
  bit port_reserved = 1'b0;
  bit refit_ready = 1'b0;
  int refit_row_kind [128];
  int refit_row_ground [128];
  logic [31:0] refit_old [128];
  logic [31:0] refit_new [128];
  event refit_done;

  // obstacle stream collection
  logic [63:0] record_buffer [MAX_RECORDS];
  int record_count = 0;
  logic [63:0] done_buffer [MAX_RECORDS];
  int done_count = 0;
  int done_cycle = 0;
  bit done_pending = 1'b0;
  int lists_collected = 0;
  int lists_checked = 0;
  event list_checked;
  int frame_count_expected = 0;
  bit offer_seen = 1'b0;
  int first_offer_cycle = 0;
  int ready_list = -1;
  logic [31:0] ready_state = 1;
  bit stream_prev_valid = 1'b0;
  bit stream_prev_transfer = 1'b0;
  logic [63:0] stream_prev_data = '0;
  bit stream_prev_last = 1'b0;
  bit ack_prev = 1'b0;
  bit checks_on = 1'b0;

  // bench tasks
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] r;
    r = value;
    r = r ^ (r << 13);
    r = r ^ (r >> 17);
    r = r ^ (r << 5);
    return r;
  endfunction

  function automatic int disp_max_of(input logic [63:0] record);
    return int'(record[44:38]);
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (col %0d..%0d disp %0d..%0d rows %0d..%0d mass %0d)", record,
                     record[63:58], record[57:52], record[51:45], record[44:38], record[37:27],
                     record[26:16], record[15:0]);
  endfunction

  // stop at the first failure, so that no loop runs on after it
  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    $fatal(1, "bench stopped");
  endtask

  // register master: tasks post one access at a time, the per-clock block drives the port
  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int ticket;
    while (master_pending) @(negedge clk);
    ticket = tickets_issued;
    tickets_issued++;
    master_post_write = write;
    master_post_address = address;
    master_post_data = write ? data : 32'h0;
    master_pending = 1'b1;
    while (tickets_done <= ticket) @(master_done);
    read_data = master_results[ticket % 16];
    register_epoch_changed = master_epoch_changed[ticket % 16];
    register_present_cycle = master_present_cycles[ticket % 16];
    register_ack_cycle = master_ack_cycles[ticket % 16];
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h", what, address,
                     data, value, mask));
  endtask

  task automatic table_write(input int row, input logic [31:0] data);
    register_write(REG_TABLE + 8'(row), data);
    table_shadow[row] = data;
  endtask

  task automatic set_enable(input bit value);
    register_write(REG_CONTROL, {31'h0, value});
  endtask

  // case files
  task automatic load_cases();
    string scene_path;
    string expect_path;
    int fd;
    scene_path = $sformatf("tests/cases/%s.scene", test_name);
    expect_path = $sformatf("tests/cases/%s.expect", test_name);
    foreach (scene_words[i]) scene_words[i] = '1;
    foreach (expect_words[i]) expect_words[i] = '1;
    fd = $fopen(scene_path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", scene_path));
    $fclose(fd);
    fd = $fopen(expect_path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", expect_path));
    $fclose(fd);
    $readmemh(scene_path, scene_words);
    $readmemh(expect_path, expect_words);
  endtask

  task automatic parse_scene();
    int command;
    int op;
    int current;
    int lists;
    current = -1;
    lists = 0;
    command = 0;
    forever begin
      if (4 * command + 3 >= SCENE_WORDS) fail("scene has no END command");
      op = int'(scene_words[4 * command]);
      if (op == OP_END) break;
      case (op)
        OP_FRAME: begin
          if (frame_total >= MAX_FRAMES) fail("too many frames in the scene");
          if (current >= 0) frame_end_command[current] = command;
          else pre_table_end = command;
          current = frame_total;
          frame_total++;
          frame_first_command[current] = command + 1;
          frame_flags[current] = int'(scene_words[4 * command + 1]);
          frame_hblank[current] = int'(scene_words[4 * command + 2]);
          frame_vblank[current] = int'(scene_words[4 * command + 3]);
          frame_lists_before[current] = lists;
          frame_status[current] = FRAME_PENDING;
          if ((frame_flags[current] & FLAG_NO_LIST) == 0) begin
            if (lists >= MAX_LISTS) fail("too many lists in the scene");
            list_frame[lists] = current;
            list_ready_mode[lists] = 0;
            list_ready_b[lists] = 0;
            list_ready_c[lists] = 0;
            lists++;
          end
        end
        OP_TABLE: ;
        OP_READY: begin
          if (current < 0) fail("READY command before the first FRAME");
          if ((frame_flags[current] & FLAG_NO_LIST) == 0) begin
            list_ready_mode[lists - 1] = int'(scene_words[4 * command + 1]);
            list_ready_b[lists - 1] = int'(scene_words[4 * command + 2]);
            list_ready_c[lists - 1] = int'(scene_words[4 * command + 3]);
          end
        end
        OP_NOISE, OP_RECT, OP_POINT, OP_EVENT, OP_RESET: begin
          if (current < 0) fail($sformatf("scene command %0d before the first FRAME", op));
        end
        default: fail($sformatf("unknown scene command %08h at word %0d", scene_words[4 * command],
                                4 * command));
      endcase
      command++;
    end
    if (current >= 0) frame_end_command[current] = command;
    else pre_table_end = command;
    list_total = lists;
  endtask

  task automatic parse_expect();
    int position;
    if (expect_words[0] === '1) fail("expect file is empty");
    if (int'(expect_words[0]) != list_total)
      fail($sformatf("expect file holds %0d lists, scene yields %0d", expect_words[0], list_total));
    position = 1;
    for (int i = 0; i < list_total; i++) begin
      list_flags[i] = int'(expect_words[position][31:16]);
      list_count[i] = int'(expect_words[position][15:0]);
      list_offset[i] = position + 1;
      if (list_count[i] > MAX_RECORDS) fail("expected list too long");
      position += 1 + 2 * list_count[i];
      if (position + 2 > EXPECT_WORDS) fail("expect file too long");
    end
    expected_errors = expect_words[position];
    expected_overruns = expect_words[position + 1];
  endtask

  // frame set-up for the player
  task automatic load_frame(input int f);
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int line_count [FRAME_LINES];
    int fill [FRAME_LINES];
    noise_seed = 0;
    noise_density = 0;
    noise_base = 0;
    noise_range = 1;
    rect_total = 0;
    point_total = 0;
    event_total = 0;
    last_line = FRAME_LINES - 1;
    reset_planned = 1'b0;
    for (int command = frame_first_command[f]; command < frame_end_command[f]; command++) begin
      op = int'(scene_words[4 * command]);
      a = scene_words[4 * command + 1];
      b = scene_words[4 * command + 2];
      c = scene_words[4 * command + 3];
      case (op)
        OP_NOISE: begin
          noise_seed = a;
          noise_density = int'(b);
          noise_base = int'(c[7:0]);
          noise_range = int'(c[15:8]);
          if (noise_range == 0) fail("NOISE command with range 0");
        end
        OP_RECT: begin
          if (rect_total >= MAX_RECTS) fail("too many RECT commands in one frame");
          rect_mask[rect_total] = int'(a[31:28]);
          rect_disparity[rect_total] = int'(a[22:16]);
          rect_x0[rect_total] = int'(b[25:16]);
          rect_x1[rect_total] = int'(b[9:0]);
          rect_y0[rect_total] = int'(c[26:16]);
          rect_y1[rect_total] = int'(c[10:0]);
          rect_total++;
        end
        OP_POINT: begin
          if (point_total >= MAX_POINTS) fail("too many POINT commands in one frame");
          if (a > 3 || b >= STRIPE_COLUMNS || c[26:16] >= FRAME_LINES)
            fail($sformatf("POINT command %0d out of range", command));
          point_stripe[point_total] = int'(a);
          point_x[point_total] = int'(b);
          point_line[point_total] = int'(c[26:16]);
          point_disparity[point_total] = int'(c[6:0]);
          point_total++;
        end
        OP_EVENT: begin
          if (event_total >= MAX_EVENTS) fail("too many EVENT commands in one frame");
          event_stripe[event_total] = int'(a[31:28]);
          event_kind[event_total] = int'(a[7:0]);
          event_line[event_total] = int'(b);
          event_param[event_total] = int'(c);
          if (event_kind[event_total] < EVENT_NO_EOL || event_kind[event_total] > EVENT_STOP ||
              event_stripe[event_total] > 3 || event_line[event_total] >= FRAME_LINES)
            fail($sformatf("EVENT command %0d out of range", command));
          if (event_kind[event_total] == EVENT_STOP && event_line[event_total] < last_line)
            last_line = event_line[event_total];
          event_total++;
        end
        OP_RESET: begin
          reset_planned = 1'b1;
          reset_where = int'(a);
          reset_line = int'(b);
          reset_argument = int'(c);
        end
        default: ;
      endcase
    end

    // sort points by line, keeping command order within a line
    foreach (line_count[y]) line_count[y] = 0;
    for (int p = 0; p < point_total; p++) line_count[point_line[p]]++;
    point_line_first[0] = 0;
    for (int y = 0; y < FRAME_LINES; y++) begin
      point_line_first[y + 1] = point_line_first[y] + line_count[y];
      fill[y] = point_line_first[y];
    end
    for (int p = 0; p < point_total; p++) begin
      point_order[fill[point_line[p]]] = p;
      fill[point_line[p]]++;
    end

    // sort line events by line, with a missing sof kept apart for line 0
    foreach (line_count[y]) line_count[y] = 0;
    foreach (stripe_no_sof[s]) stripe_no_sof[s] = 1'b0;
    for (int e = 0; e < event_total; e++) begin
      if (event_kind[e] == EVENT_NO_SOF) stripe_no_sof[event_stripe[e]] = 1'b1;
      else line_count[event_line[e]]++;
    end
    event_line_first[0] = 0;
    for (int y = 0; y < FRAME_LINES; y++) begin
      event_line_first[y + 1] = event_line_first[y] + line_count[y];
      fill[y] = event_line_first[y];
    end
    for (int e = 0; e < event_total; e++) begin
      if (event_kind[e] != EVENT_NO_SOF) begin
        event_order[fill[event_line[e]]] = e;
        fill[event_line[e]]++;
      end
    end

    // seed the noise and the skew
    for (int s = 0; s < 4; s++) noise_state[s] = noise_seed ^ (32'h9E3779B9 * 32'(s + 1));
    skew_state = (noise_seed == 0) ? 32'h2545F491 : (noise_seed ^ 32'h2545F491);
    if (skew_state == 0) skew_state = 1;
    play_hblank = frame_hblank[f];
    play_skew = (frame_flags[f] & FLAG_RANDOM_SKEW) != 0;
  endtask

  // one line of all four stripes
  task automatic build_line(input int y);
    logic [31:0] r;
    int x0;
    int x1;
    int p;
    int e;
    int n;
    line_span = 1;
    for (int s = 0; s < 4; s++) begin
      r = noise_state[s];
      for (int x = 0; x < STRIPE_COLUMNS; x++) begin
        if (noise_density == 0) begin
          line_pixels[s][x] = '0;
        end else begin
          r = xorshift(r);
          if (int'(r[7:0]) < noise_density)
            line_pixels[s][x] = 7'(noise_base + int'((r >> 8) % 32'(noise_range)));
          else
            line_pixels[s][x] = '0;
        end
      end
      noise_state[s] = r;
    end
    for (int k = 0; k < rect_total; k++) begin
      if (y >= rect_y0[k] && y <= rect_y1[k]) begin
        x0 = rect_x0[k];
        x1 = (rect_x1[k] < STRIPE_COLUMNS) ? rect_x1[k] : STRIPE_COLUMNS - 1;
        for (int s = 0; s < 4; s++)
          if (rect_mask[k][s])
            for (int x = x0; x <= x1; x++) line_pixels[s][x] = 7'(rect_disparity[k]);
      end
    end
    for (int k = point_line_first[y]; k < point_line_first[y + 1]; k++) begin
      p = point_order[k];
      line_pixels[point_stripe[p]][point_x[p]] = 7'(point_disparity[p]);
    end
    for (int s = 0; s < 4; s++) begin
      line_length[s] = STRIPE_COLUMNS;
      line_eol[s] = 1'b1;
      line_sof[s] = (y == 0);
      line_drop[s] = -1;
      if (play_skew) begin
        skew_state = xorshift(skew_state);
        line_skew[s] = int'(skew_state[3:0]);
      end else begin
        line_skew[s] = 0;
      end
    end
    if (y == 0)
      for (int s = 0; s < 4; s++)
        if (stripe_no_sof[s]) line_sof[s] = 1'b0;
    for (int k = event_line_first[y]; k < event_line_first[y + 1]; k++) begin
      e = event_order[k];
      case (event_kind[e])
        EVENT_NO_EOL: line_eol[event_stripe[e]] = 1'b0;
        EVENT_LONG_LINE: line_length[event_stripe[e]] = STRIPE_COLUMNS + event_param[e];
        EVENT_SHORT_LINE: line_length[event_stripe[e]] = STRIPE_COLUMNS - event_param[e];
        EVENT_EARLY_SOF: line_sof[event_stripe[e]] = 1'b1;
        EVENT_DROP_PIXEL: line_drop[event_stripe[e]] = event_param[e];
        default: ;
      endcase
    end
    for (int s = 0; s < 4; s++) begin
      if (line_length[s] > LINE_SLOTS || line_length[s] < 1)
        fail($sformatf("line %0d of stripe %0d has %0d pixels", y, s, line_length[s]));
      for (int x = STRIPE_COLUMNS; x < line_length[s]; x++)
        line_pixels[s][x] = line_pixels[s][x % STRIPE_COLUMNS];
      line_first_sent[s] = (line_drop[s] == 0) ? 1 : 0;
      n = line_skew[s] + line_length[s];
      if (n > line_span) line_span = n;
    end
  endtask

  // stripe drivers, reset pins and stream checker, all on the falling edge
  always @(negedge clk) begin : per_clock
    int offset;
    int index;
    bit any_pixel;
    bit ready;
    bit transfer;
    int list;
    int mode;
    bit sof_now;

    // release reset with a sof on every stripe in the first cycle
    if (cycle == release_target && !play_active) begin
      rst_n <= 1'b1;
      release_cycle = cycle;
      for (int s = 0; s < 4; s++) begin
        px_valid[s] <= 1'b1;
        px_sof[s] <= 1'b1;
        px_eol[s] <= 1'b0;
        px_disparity[s] <= 7'd1;
      end
    end else begin
      if (cycle == release_target) begin
        rst_n <= 1'b1;
        release_cycle = cycle;
      end
      if (reset_request) begin
        rst_n <= 1'b0;
        reset_request = 1'b0;
      end

      // start of a frame
      if (play_armed && cycle >= play_start_cycle) begin
        play_armed = 1'b0;
        play_active = 1'b1;
        play_line = 0;
        stripe_open = '{default: 1'b0};
        stripe_closed = '{default: 1'b0};
        build_line(0);
        line_cycle = cycle;
        next_line_cycle = cycle + line_span + play_hblank;
      end

      // next line
      if (play_active && cycle == next_line_cycle && play_line < last_line) begin
        play_line++;
        build_line(play_line);
        line_cycle = cycle;
        next_line_cycle = cycle + line_span + play_hblank;
      end

      // pixels of the current line
      any_pixel = 1'b0;
      if (play_active) begin
        offset = cycle - line_cycle;
        for (int s = 0; s < 4; s++) begin
          index = offset - line_skew[s];
          if (index >= 0 && index < line_length[s] && index != line_drop[s]) begin
            sof_now = (index == line_first_sent[s]) && line_sof[s];
            px_valid[s] <= 1'b1;
            px_disparity[s] <= line_pixels[s][index];
            px_sof[s] <= sof_now;
            px_eol[s] <= (index == line_length[s] - 1) && line_eol[s];
            any_pixel = 1'b1;

            // the frame ends on a stripe at its last pixel or at an early sof
            if (sof_now && play_line == 0) stripe_open[s] = 1'b1;
            else if (sof_now && stripe_open[s]) stripe_closed[s] = 1'b1;
            if (stripe_open[s] && !stripe_closed[s]) stripe_end[s] = cycle;
          end else begin
            px_valid[s] <= 1'b0;
            px_sof[s] <= 1'b0;
            px_eol[s] <= 1'b0;
            px_disparity[s] <= '0;
          end
        end
        if (any_pixel) last_pixel_cycle = cycle;

        // reset in mid-line at the planned pixel of stripe 0
        if (reset_planned && reset_where == 0 && play_line == reset_line &&
            offset - line_skew[0] == reset_argument) begin
          rst_n <= 1'b0;
          play_active = 1'b0;
          frame_last_pixel[play_frame_index] = cycle;
          frame_end_cycle[play_frame_index] = cycle;
          frame_status[play_frame_index] = FRAME_CUT;
          frames_finished++;
          -> frame_finished;
          $display("frame %0d: reset at line %0d column %0d, cycle %0d", play_frame_index,
                   play_line, reset_argument, cycle);
        end else if (play_line == last_line && offset == line_span - 1) begin
          play_active = 1'b0;
          frame_last_pixel[play_frame_index] = last_pixel_cycle;
          frame_end_cycle[play_frame_index] = -1;
          for (int s = 0; s < 4; s++)
            if (stripe_open[s] && stripe_end[s] > frame_end_cycle[play_frame_index])
              frame_end_cycle[play_frame_index] = stripe_end[s];
          if (frame_end_cycle[play_frame_index] < 0) frame_end_cycle[play_frame_index] = last_pixel_cycle;
          frame_status[play_frame_index] = FRAME_SENT;
          frames_finished++;
          -> frame_finished;
          $display("frame %0d: last pixel at cycle %0d", play_frame_index, last_pixel_cycle);
        end
      end else begin
        px_valid <= '0;
        px_sof <= '0;
        px_eol <= '0;
        for (int s = 0; s < 4; s++) px_disparity[s] <= '0;
      end
    end

    // register port protocol, judged once the first reset has acted
    if (checks_on) begin
      if (reg_ack && ack_prev) fail("reg_ack high in two clocks in a row");
      if (reg_ack && !request_on_port) fail("reg_ack without reg_req");
      if (!reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata %08h without reg_ack", reg_rdata));
    end
    ack_prev = reg_ack;

    // finish the access on the port
    if (master_active && reg_ack) begin
      master_results[tickets_done % 16] = reg_rdata;
      master_epoch_changed[tickets_done % 16] = (master_epoch != reset_epoch);
      master_present_cycles[tickets_done % 16] = master_start;
      master_ack_cycles[tickets_done % 16] = cycle;
      if (master_address >= REG_TABLE && master_waited > table_wait_longest) table_wait_longest = master_waited;
      if (master_address < REG_TABLE && master_epoch == reset_epoch && master_start >= release_cycle + 4 &&
          master_waited > 2)
        fail($sformatf("register 0x%02h acknowledged after %0d clocks", master_address, master_waited));
      tickets_done++;
      master_active = 1'b0;
      master_hold = 1'b1;
      -> master_done;
    end else if (master_active) begin
      if (rst_n) master_waited++;
      if (master_waited > REG_TIMEOUT)
        fail($sformatf("register 0x%02h not acknowledged in %0d clocks", master_address, REG_TIMEOUT));
    end

    // hold the request through its acknowledge clock, present the next one after it
    if (master_hold) begin
      master_hold = 1'b0;
    end else if (!master_active && master_pending && cycle >= master_not_before) begin
      reg_req <= 1'b1;
      reg_write <= master_post_write;
      reg_addr <= master_post_address;
      reg_wdata <= master_post_data;
      master_address = master_post_address;
      master_start = cycle;
      master_epoch = reset_epoch;
      master_waited = 1;
      master_active = 1'b1;
      master_pending = 1'b0;
    end else if (!master_active) begin
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end
    request_on_port = master_active;

    // nothing leaves the design in reset
    if (!checks_on) begin
      checks_on = !rst_n;
    end else if (!rst_n) begin
      if (obs_valid) fail("obs_valid high in reset");
      if (reg_ack) fail("reg_ack high in reset");
      stream_prev_valid = 1'b0;
      stream_prev_transfer = 1'b0;
    end else begin

      // hold rules of the stream
      if (stream_prev_valid && !stream_prev_transfer) begin
        if (!obs_valid) fail("obs_valid dropped without a transfer");
        if (obs_data != stream_prev_data || obs_last != stream_prev_last)
          fail("obs_data or obs_last changed while obs_ready was low");
      end

      // obs_ready for the list being collected
      list = lists_collected;
      mode = (list < list_total) ? list_ready_mode[list] : 0;
      if (list != ready_list) begin
        ready_list = list;
        ready_state = (list < list_total && list_ready_c[list] != 0) ? 32'(list_ready_c[list]) : 32'h1;
      end
      if (obs_valid && !offer_seen) begin
        offer_seen = 1'b1;
        first_offer_cycle = cycle;
      end
      case (mode)
        1: begin
          ready_state = xorshift(ready_state);
          ready = !(int'(ready_state[7:0]) < list_ready_b[list]);
        end
        2: ready = !(offer_seen && cycle >= first_offer_cycle + list_ready_b[list] &&
                     cycle < first_offer_cycle + list_ready_b[list] + list_ready_c[list]);
        3: ready = !(offer_seen &&
                     (cycle - first_offer_cycle) % (list_ready_c[list] + row_clocks) < list_ready_c[list]);
        4: ready = !(frames_finished > list_frame[list] &&
                     cycle >= frame_last_pixel[list_frame[list]] + 1 + list_ready_b[list] &&
                     cycle < frame_last_pixel[list_frame[list]] + 1 + list_ready_b[list] + list_ready_c[list]);
        default: ready = 1'b1;
      endcase

      // take a record
      transfer = obs_valid && ready;
      if (transfer) begin
        if (lists_collected >= list_total)
          fail($sformatf("record %s with no list expected", record_text(obs_data)));
        if (record_count >= MAX_RECORDS) fail("list longer than the bench can hold");
        if (record_count > 0 && disp_max_of(obs_data) < disp_max_of(record_buffer[record_count - 1]))
          fail($sformatf("record %s follows %s: disp_max decreases", record_text(obs_data),
                         record_text(record_buffer[record_count - 1])));
        record_buffer[record_count] = obs_data;
        record_count++;
        if (obs_last) begin
          if (done_pending) fail("a list ended before the previous one was checked");
          for (int i = 0; i < record_count; i++) done_buffer[i] = record_buffer[i];
          done_count = record_count;
          done_cycle = cycle;
          done_pending = 1'b1;
          record_count = 0;
          lists_collected++;
          offer_seen = 1'b0;
        end
      end
      obs_ready <= ready;
      stream_prev_valid = obs_valid;
      stream_prev_transfer = transfer;
      stream_prev_data = obs_data;
      stream_prev_last = obs_last;
    end
  end

  // reset: assert, release with a register access and a sof in the first cycle
  task automatic reset_pulse(input bit power_up);
    if (rst_n) begin
      reset_request = 1'b1;
      @(negedge clk);
    end
    reset_epoch++;
    record_count = 0;
    offer_seen = 0;
    frame_count_expected = 0;
    release_target = cycle + RESET_CLOCKS;
    release_cycle = release_target;
    master_not_before = release_target;
    ready_seen = 1'b0;
    if (master_pending || master_active) $display("note: register port busy at reset release");
    register_expect(REG_CONTROL, '1, 32'h0, "CONTROL after reset");
    $display("reset: release at cycle %0d", release_cycle);
    if (!power_up) set_enable(1'b1);
  endtask

  // clear sweep seen through STATUS.READY, counters cleared
  task automatic watch_ready();
    logic [31:0] data;
    int epoch;
    epoch = reset_epoch;
    register_expect(REG_STATUS, 32'h0000_0F01, 32'h0, "STATUS.READY after reset");
    register_expect(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT after reset");
    register_expect(REG_OVERRUN_COUNT, '1, 32'h0, "OVERRUN_COUNT after reset");
    register_expect(REG_ERROR_COUNT, '1, 32'h0, "ERROR_COUNT after reset");
    forever begin
      register_read(REG_STATUS, data);
      if (epoch != reset_epoch) return;
      if (data[STATUS_READY]) break;
      if (cycle > release_cycle + READY_TIMEOUT) fail("STATUS.READY not set after reset");
      repeat (7) @(negedge clk);
    end
    if (cycle < release_cycle + SWEEP_CLOCKS)
      fail($sformatf("STATUS.READY set %0d clocks after release, before the clear sweep", cycle - release_cycle));
    if (data[11:8] != 4'hF) fail($sformatf("STATUS %08h: READY set without all partitions", data));
    $display("reset: READY %0d clocks after release", cycle - release_cycle);
    ready_seen = 1'b1;
    -> ready_event;
  endtask

  // register map and reset values
  task automatic registers_reset_values();
    logic [31:0] data;
    register_expect(REG_RECORD_COUNT, '1, 32'h0, "RECORD_COUNT after reset");
    register_expect(REG_LIST_LATENCY, '1, 32'h0, "LIST_LATENCY after reset");
    register_expect(REG_STATUS, '1, 32'h0, "STATUS after reset");
    register_read(REG_CONFIG, data);
    if (data != LANES) fail($sformatf("CONFIG reads %08h, expected LANES %0d", data, LANES));

    // unmapped addresses read 0 and ignore writes
    for (int address = 8'h08; address < 8'h80; address += 8'h0B) begin
      register_write(8'(address), 32'hA5A5_5A5A);
      register_expect(8'(address), '1, 32'h0, "unmapped register");
    end
    register_write(8'h7F, 32'hFFFF_FFFF);
    register_expect(8'h7F, '1, 32'h0, "unmapped register");

    // read-only registers ignore writes
    for (int address = REG_STATUS; address <= REG_CONFIG; address++)
      register_write(8'(address), 32'hFFFF_FFFF);
    register_expect(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT after write");
    register_expect(REG_RECORD_COUNT, '1, 32'h0, "RECORD_COUNT after write");
    register_expect(REG_LIST_LATENCY, '1, 32'h0, "LIST_LATENCY after write");
    register_expect(REG_OVERRUN_COUNT, '1, 32'h0, "OVERRUN_COUNT after write");
    register_expect(REG_ERROR_COUNT, '1, 32'h0, "ERROR_COUNT after write");
    register_expect(REG_CONFIG, '1, 32'(LANES), "CONFIG after write");

    // CONTROL keeps ENABLE only, CLEAR_COUNTS reads 0
    register_write(REG_CONTROL, 32'hFFFF_FFFE);
    register_expect(REG_CONTROL, '1, 32'h0, "CONTROL without ENABLE");
    register_write(REG_CONTROL, 32'h0000_0001);
    register_expect(REG_CONTROL, '1, 32'h1, "CONTROL with ENABLE");
    register_write(REG_CONTROL, 32'h0);
    register_expect(REG_CONTROL, '1, 32'h0, "CONTROL cleared");
    $display("registers: map and reset values checked");
  endtask

  // table window, full and half words
  task automatic registers_table_window();
    logic [31:0] data;
    for (int d = 0; d < 128; d++) table_write(d, 32'h3C5A_0000 ^ (32'(d) * 32'h0101_0203));
    for (int d = 0; d < 128; d++) register_expect(REG_TABLE + 8'(d), '1, table_shadow[d], "TABLE read-back");
    for (int d = 0; d < 128; d += 2) table_write(d, ~table_shadow[d] ^ 32'(d << 9));
    for (int d = 0; d < 128; d++) register_expect(REG_TABLE + 8'(d), '1, table_shadow[d], "TABLE even half");
    for (int d = 1; d < 128; d += 2) table_write(d, 32'h8001_7FFE ^ 32'(d << 20));
    for (int d = 0; d < 128; d++) register_expect(REG_TABLE + 8'(d), '1, table_shadow[d], "TABLE odd half");
    $display("registers: table window checked");
  endtask

  // table and status accesses while a readout runs
  task automatic registers_during_readout(input int f);
    logic [31:0] data;
    int start;
    start = cycle;
    forever begin
      register_read(REG_STATUS, data);
      if (data[STATUS_READOUT]) break;
      if (cycle > start + READOUT_TIMEOUT) fail("STATUS.READOUT never set");
    end
    if (!data[STATUS_LIST_BUSY] || data[STATUS_ACCEPT] || !data[STATUS_READY] || data[15:12] != 4'hF)
      fail($sformatf("STATUS %08h at readout start", data));

    // two streams of accesses meet on the port and on the table; same-value writes keep the list as the model has it
    fork
      begin
        logic [31:0] state;
        int row;
        state = 32'h1F2E_3D4C;
        for (int k = 0; k < 48; k++) begin
          state = xorshift(state);
          row = int'(state[6:0]);
          if (k % 3 == 2) table_write(row, table_shadow[row]);
          else register_expect(REG_TABLE + 8'(row), '1, table_shadow[row], "TABLE read during readout");
        end
      end
      begin
        logic [31:0] status;
        for (int k = 0; k < 48; k++) begin
          register_expect(REG_CONFIG, '1, 32'(LANES), "CONFIG during readout");
          register_read(REG_STATUS, status);
        end
      end
    join
    register_read(REG_STATUS, data);
    if (!data[STATUS_LIST_BUSY]) fail("STATUS.LIST_BUSY dropped early");
    $display("registers: table accesses during the readout of frame %0d checked, longest wait %0d clocks", f,
             table_wait_longest);
  endtask

  // one table write presented on the port at a given clock or later
  task automatic table_write_at(input int row, input logic [31:0] data, input int not_before, output int present,
                                output int ack);
    int saved;
    while (master_pending || master_active) @(negedge clk);
    saved = master_not_before;
    master_not_before = not_before;
    table_write(row, data);
    master_not_before = saved;
    present = register_present_cycle;
    ack = register_ack_cycle;
  endtask

  // the record of a one-cell blob on a map row among the records received so far, -1 if none
  function automatic int record_of_row(input int row);
    int found;
    found = -1;
    for (int i = 0; i < record_count; i++)
      if (disp_max_of(record_buffer[i]) == row) found = (found < 0) ? i : -2;
    return found;
  endfunction

  function automatic logic [31:0] with_ground(input logic [31:0] entry, input int ground);
    return {entry[31:16], 16'(ground)};
  endfunction

  // table rows of frame b written during the readout of frame a: rows written many times around their read
  // locate the read in clocks after each write's acknowledge, and single writes and a sweep are then placed
  // against it; each map row must show the entry that the table held when the pipeline read it
  task automatic registers_refit(input int a, input int b);
    logic [31:0] data;
    int rows [$];
    int hammer_ack [REFIT_HAMMER_WRITES + 1];
    int hammer_late [REFIT_HAMMER_WRITES + 1];
    int present;
    int ack;
    int start;
    int readout_start;
    int row_clocks_read;
    int lead;
    int low;
    int high;
    int boundary;
    int latency;
    int collisions;
    int switch_row;
    int offset;
    int natural;
    int ground_first;
    int writes;
    int last_seen [REFIT_HAMMER_ROWS];
    int hammer_row [REFIT_HAMMER_ROWS];
    int ack_seen [REFIT_HAMMER_ROWS];
    int ack_unseen [REFIT_HAMMER_ROWS];
    int late_unseen [REFIT_HAMMER_ROWS];
    int hammers_read;

    // entries before and after, in the scene order of frame b's table rows
    for (int command = frame_first_command[b]; command < frame_end_command[b]; command++)
      if (int'(scene_words[4 * command]) == OP_TABLE) begin
        rows.push_back(int'(scene_words[4 * command + 1]));
        refit_new[rows[$]] = {scene_words[4 * command + 3][15:0], scene_words[4 * command + 2][15:0]};
      end
    if (rows.size() <= REFIT_HAMMER_ROWS + REFIT_TARGET_ROWS) fail("refit frame has too few table rows");
    foreach (refit_row_kind[d]) refit_row_kind[d] = ROW_UNTOUCHED;
    foreach (rows[i]) begin
      refit_old[rows[i]] = table_shadow[rows[i]];
      refit_row_kind[rows[i]] = ROW_OLD;
    end
    refit_list = frame_lists_before[a];
    refit_ready = 1'b0;
    hammers_read = 0;
    row_clocks_read = (row_clocks > 16) ? row_clocks : 16;
    latency = REG_TIMEOUT;

    // readout start, seen through STATUS
    start = cycle;
    forever begin
      register_read(REG_STATUS, data);
      if (data[STATUS_READOUT]) break;
      if (cycle > start + READOUT_TIMEOUT) fail("STATUS.READOUT never set for the refit frame");
    end
    readout_start = register_ack_cycle;

    // keep the port to the refit writes, whose clocks matter
    port_reserved = 1'b1;

    // rows written many times, one new ground per write, in a window around the row's slot a row time early,
    // because the pipeline reads a row's entry before the row's cells; three writes take three clocks, and the
    // window ends before the next hammered row's
    writes = (row_clocks_read - 2 < REFIT_HAMMER_WRITES) ? row_clocks_read - 2 : REFIT_HAMMER_WRITES;
    lead = writes * 3 / 2 + row_clocks_read;
    for (int i = 0; i < REFIT_HAMMER_ROWS; i++) begin
      hammer_row[i] = rows[i];
      ground_first = int'(refit_new[rows[i]][15:0]) - writes;
      if (ground_first < 0 || (int'(refit_old[rows[i]][15:0]) > ground_first &&
                               int'(refit_old[rows[i]][15:0]) <= ground_first + writes))
        fail($sformatf("refit row %0d: no room for %0d grounds below its new one", rows[i], writes));
      hammer_ack[0] = -1;
      for (int k = 1; k <= writes; k++) begin
        table_write_at(rows[i], with_ground(refit_new[rows[i]], ground_first + k),
                       (k == 1) ? readout_start + row_clocks_read * rows[i] - lead + i : 0, present, ack);
        if (k == 1 && present > readout_start + row_clocks_read * rows[i] - lead + i)
          fail($sformatf("refit row %0d: first write presented %0d clocks late", rows[i],
                         present - (readout_start + row_clocks_read * rows[i] - lead + i)));
        hammer_ack[k] = ack;
        hammer_late[k] = ack - present;
        if (ack - present < latency) latency = ack - present;
      end

      // the write acknowledged last before the read is the one the row shows, found once the row has closed
      fork
        begin
          automatic int row = rows[i];
          automatic int slot = i;
          automatic int acks [REFIT_HAMMER_WRITES + 1] = hammer_ack;
          automatic int lates [REFIT_HAMMER_WRITES + 1] = hammer_late;
          automatic int first = ground_first;
          automatic int count = writes;
          automatic int found;
          while (record_of_row(row) == -1) @(negedge clk);
          found = record_of_row(row);
          if (found < 0) fail($sformatf("two records end on map row %0d of the refit map", row));
          if (expected_mass(row) == 0) fail($sformatf("no expected record on refit row %0d", row));
          last_seen[slot] = int'(refit_old[row][15:0]) + int'(expected_mass(row)) - int'(record_buffer[found][15:0]) -
                            first;
          if (last_seen[slot] < 1 || last_seen[slot] >= count)
            fail($sformatf("refit row %0d shows ground %0d, so its read fell outside the %0d writes around it", row,
                           last_seen[slot] + first, count));
          ack_seen[slot] = acks[last_seen[slot]] - row_clocks_read * row;
          ack_unseen[slot] = acks[last_seen[slot] + 1] - row_clocks_read * row;
          late_unseen[slot] = lates[last_seen[slot] + 1];
          hammers_read++;
        end
      join_none
    end
    while (hammers_read < REFIT_HAMMER_ROWS) @(negedge clk);

    // the read of row d lies after the acknowledge at boundary + d * row_clocks_read of the last write it shows
    low = -1000000;
    high = 1000000;
    collisions = 0;
    for (int i = 0; i < REFIT_HAMMER_ROWS; i++) begin
      if (ack_seen[i] > low) low = ack_seen[i];
      if (ack_unseen[i] - 1 < high) high = ack_unseen[i] - 1;
      $display("registers: refit row %0d shows write %0d of %0d, acknowledged at %0d, the next at %0d after %0d clocks",
               hammer_row[i], last_seen[i], writes, ack_seen[i] - readout_start,
               ack_unseen[i] - readout_start, late_unseen[i]);
    end
    if (low > high)
      fail($sformatf("refit rows disagree on the clock of the table read: after %0d and before %0d", low, high));

    // a write delayed by the read would have been acknowledged one clock after the last one the read can see
    boundary = low;
    collisions = 0;
    for (int i = 0; i < REFIT_HAMMER_ROWS; i++) begin
      if (late_unseen[i] > latency) begin
        natural = ack_unseen[i] - (late_unseen[i] - latency);
        if (collisions > 0 && natural - 1 != boundary)
          fail($sformatf("refit rows met the table read at acknowledges %0d and %0d", boundary + 1, natural));
        boundary = natural - 1;
        collisions++;
      end
    end
    if (boundary < low || boundary > high || (collisions == 0 && high != low))
      fail($sformatf("refit rows leave the table read between acknowledges %0d and %0d", low, high + 1));
    $display("registers: a write to row d acknowledged by %0d + %0d d clocks after the readout start reaches its read",
             boundary - readout_start, row_clocks_read);
    $display("registers: the write due in the clock after that met the read in %0d of %0d hammered rows", collisions,
             REFIT_HAMMER_ROWS);

    // single writes just before, at and after the read
    for (int i = 0; i < REFIT_TARGET_ROWS; i++) begin
      automatic int row = rows[REFIT_HAMMER_ROWS + i];
      offset = i % 4 - 1;
      natural = boundary + row_clocks_read * row + offset;
      table_write_at(row, refit_new[row], natural - latency, present, ack);
      if (present != natural - latency)
        fail($sformatf("refit row %0d: write presented at %0d, planned %0d", row, present, natural - latency));
      refit_row_kind[row] = (offset <= 0) ? ROW_NEW : ROW_OLD;
      if (offset == 1 && ack <= natural)
        fail($sformatf("refit row %0d: a write meeting the table read was acknowledged without delay", row));
      if (offset != 1 && ack != natural)
        fail($sformatf("refit row %0d: write acknowledged at %0d, not %0d", row, ack, natural));
      $display("registers: refit row %0d written for an acknowledge %0d clocks from its read, acknowledged after %0d",
               row, offset, ack - present);
    end

    // the rest in one sweep that overtakes the readout
    switch_row = -1;
    start = boundary + row_clocks_read * (rows[REFIT_HAMMER_ROWS + REFIT_TARGET_ROWS] + REFIT_SWEEP_LEAD);
    for (int i = REFIT_HAMMER_ROWS + REFIT_TARGET_ROWS; i < rows.size(); i++) begin
      table_write_at(rows[i], refit_new[rows[i]], start, present, ack);
      start = 0;
      offset = ack - (boundary + row_clocks_read * rows[i]);
      if (offset == 1) fail($sformatf("refit row %0d: write acknowledged in the clock after the read", rows[i]));
      refit_row_kind[rows[i]] = (offset <= 0) ? ROW_NEW : ROW_OLD;
      if (switch_row < 0 && offset <= 0) switch_row = rows[i];
      if (switch_row >= 0 && offset > 0)
        fail($sformatf("refit sweep: row %0d takes the old entry after row %0d took the new one", rows[i], switch_row));
    end
    if (switch_row < 0 || switch_row == rows[REFIT_HAMMER_ROWS + REFIT_TARGET_ROWS])
      fail("refit sweep did not overtake the readout");
    $display("registers: refit sweep, rows from %0d take the new entry and the rows before it the old one",
             switch_row);

    // hammered rows take the ground they showed
    for (int i = 0; i < REFIT_HAMMER_ROWS; i++) begin
      refit_row_kind[hammer_row[i]] = ROW_GROUND;
      refit_row_ground[hammer_row[i]] = int'(refit_new[hammer_row[i]][15:0]) - writes + last_seen[i];
    end
    refit_ready = 1'b1;
    port_reserved = 1'b0;
    -> refit_done;

    // the dropped frame that follows needs this list collected
    while (lists_collected <= refit_list) @(negedge clk);
  endtask

  // mass of the one-cell record of a map row in the model's list for the refit frame, 0 if there is none
  function automatic logic [15:0] expected_mass(input int row);
    logic [63:0] record;
    for (int i = 0; i < list_count[refit_list]; i++) begin
      record = {expect_words[list_offset[refit_list] + 2 * i], expect_words[list_offset[refit_list] + 2 * i + 1]};
      if (disp_max_of(record) == row) return record[15:0];
    end
    return '0;
  endfunction

  // the refit list: each row's record from the model's list with the old table, the list with the new table, or
  // the old one with the ground the row showed
  task automatic refit_expected(input int index, inout logic [63:0] want [$]);
    logic [63:0] record;
    int row;
    int ground_old;
    for (int i = 0; i < list_count[index]; i++) begin
      record = {expect_words[list_offset[index] + 2 * i], expect_words[list_offset[index] + 2 * i + 1]};
      row = disp_max_of(record);
      case (refit_row_kind[row])
        ROW_NEW: begin
          record = '1;
          for (int j = 0; j < list_count[index + 1]; j++)
            if (disp_max_of({expect_words[list_offset[index + 1] + 2 * j], 32'h0}) == row)
              record = {expect_words[list_offset[index + 1] + 2 * j], expect_words[list_offset[index + 1] + 2 * j + 1]};
          if (record === '1) fail($sformatf("no record on refit row %0d with the new table", row));
        end
        ROW_GROUND: begin
          ground_old = int'(refit_old[row][15:0]);
          record[15:0] = 16'(int'(record[15:0]) - (refit_row_ground[row] - ground_old));
        end
        default: ;
      endcase
      want.push_back(record);
    end
  endtask

  // table rows of a frame
  task automatic write_frame_tables(input int first, input int last);
    for (int command = first; command < last; command++) begin
      if (int'(scene_words[4 * command]) == OP_TABLE) begin
        if (scene_words[4 * command + 1] > 127) fail("TABLE row out of range");
        table_write(int'(scene_words[4 * command + 1]),
                    {scene_words[4 * command + 3][15:0], scene_words[4 * command + 2][15:0]});
      end
    end
  endtask

  // multiset comparison of one list
  task automatic compare_list(input int index, input int got_total);
    logic [63:0] got [$];
    logic [63:0] want [$];
    int g;
    int w;
    int shown;
    for (int i = 0; i < got_total; i++) got.push_back(done_buffer[i]);
    if (index == refit_list) begin
      while (!refit_ready) @(refit_done);
      refit_expected(index, want);
    end else begin
      for (int i = 0; i < list_count[index]; i++)
        want.push_back({expect_words[list_offset[index] + 2 * i], expect_words[list_offset[index] + 2 * i + 1]});
    end
    got.sort();
    want.sort();
    g = 0;
    w = 0;
    shown = 0;
    while (g < got.size() || w < want.size()) begin
      if (g < got.size() && w < want.size() && got[g] == want[w]) begin
        g++;
        w++;
      end else if (w < want.size() && (g >= got.size() || want[w] < got[g])) begin
        if (shown < 8) $display("  missing %s", record_text(want[w]));
        shown++;
        w++;
      end else begin
        if (shown < 8) $display("  extra   %s", record_text(got[g]));
        shown++;
        g++;
      end
    end
    if (shown > 0)
      fail($sformatf("list %0d: %0d records differ (%0d received, %0d expected)", index, shown,
                     got_total, list_count[index]));
  endtask

  // clocks a list may take after its frame's last pixel, with room for a time-out and for obs_ready low
  function automatic int list_timeout(input int index);
    int records;
    int low;
    int stall;
    records = list_count[index];
    low = list_ready_b[index];
    case (list_ready_mode[index])
      1: stall = (low >= 256) ? 1 << 28 : 4 * (records * 256 / (256 - low) + 1) + 4000;
      2, 4: stall = list_ready_c[index] + 1000;
      3: stall = (records + 128) * (list_ready_c[index] + row_clocks) + 4000;
      default: stall = 0;
    endcase
    return latency_bound + frame_latency_slack[list_frame[index]] + 2 * IDLE_TIMEOUT + stall + list_patience;
  endfunction

  // collect and check every expected list
  task automatic check_lists();
    logic [31:0] data;
    int f;
    int complete;
    int total;
    int timeout;
    int list_cycles;
    int end_cycles;
    int bound;
    bit empty;
    for (int index = 0; index < list_total; index++) begin
      f = list_frame[index];
      while (frames_finished <= f) @(frame_finished);
      if (frame_status[f] != FRAME_SENT) fail($sformatf("frame %0d of list %0d was cut", f, index));
      timeout = list_timeout(index);

      // wait for obs_last, or FRAME_COUNT moving with no record
      empty = 1'b0;
      while (!done_pending) begin
        if (cycle > frame_last_pixel[f] + timeout)
          fail($sformatf("list %0d (frame %0d) not complete %0d clocks after its last pixel", index, f, timeout));
        if (record_count == 0 && !offer_seen && !port_reserved) begin
          register_read(REG_FRAME_COUNT, data);
          if (done_pending) break;
          if (!register_epoch_changed && int'(data) != frame_count_expected) begin
            if (record_count != 0) fail("FRAME_COUNT moved before obs_last");
            empty = 1'b1;
            complete = cycle;
            break;
          end
          repeat (3) @(negedge clk);
        end else begin
          @(negedge clk);
        end
      end
      if (empty) begin
        total = 0;
        lists_collected++;
        offer_seen = 1'b0;
      end else begin
        total = done_count;
        complete = done_cycle;
      end

      // records, then latency; a readout needs its 2,048 requests after the frame's end
      compare_list(index, total);
      list_cycles = complete - frame_last_pixel[f];
      end_cycles = complete - frame_end_cycle[f];
      list_cycles_seen[index] = list_cycles;
      if (end_cycles <= 128 * 16)
        fail($sformatf("list %0d (frame %0d) complete %0d clocks after the frame's end, before a readout can end",
                       index, f, end_cycles));
      if (test_name == "queue_stall") queue_stall_check(index);
      if (test_name == "queue_depth") queue_depth_check(index);
      if ((frame_flags[f] & FLAG_CHECK_LATENCY) != 0) begin
        bound = latency_bound + frame_latency_slack[f];
        if (list_cycles > worst_list_cycles) worst_list_cycles = list_cycles;
        if (list_cycles > bound)
          fail($sformatf("list %0d (frame %0d) complete %0d clocks after the last pixel, bound %0d", index, f,
                         list_cycles, bound));
      end
      frame_count_expected++;
      done_pending = 1'b0;

      // counters and status of the completed list
      repeat (4) @(negedge clk);
      register_read(REG_STATUS, data);
      if (data[STATUS_FRAME_ERROR] != list_flags[index][0])
        fail($sformatf("list %0d: STATUS.FRAME_ERROR %0d, expected %0d", index, data[STATUS_FRAME_ERROR],
                       list_flags[index][0]));
      if (data[STATUS_READOUT] || data[STATUS_LIST_BUSY] || data[15:12] != 4'h0)
        fail($sformatf("list %0d: STATUS %08h after list complete", index, data));
      register_expect(REG_FRAME_COUNT, '1, 32'(frame_count_expected), "FRAME_COUNT after a list");
      register_expect(REG_RECORD_COUNT, '1, 32'(total), "RECORD_COUNT after a list");
      register_read(REG_LIST_LATENCY, data);
      if (int'(data) < 128 * 16 || int'(data) > end_cycles)
        fail($sformatf("list %0d: LIST_LATENCY %0d outside %0d..%0d", index, data, 128 * 16, end_cycles));
      $display("list %0d (frame %0d): %0d records, complete %0d clocks after the last pixel, LIST_LATENCY %0d",
               index, f, total, list_cycles, data);
      if (end_cycles != list_cycles)
        $display("list %0d (frame %0d): complete %0d clocks after the frame's end", index, f, end_cycles);
      lists_checked++;
      -> list_checked;
    end
  endtask

  // one frame of the scene, first pixel at next_start; returns the next frame's start
  task automatic play_frame(input int f, inout int next_start);
    logic [31:0] data;
    logic [31:0] overruns_before;
    bit no_list;
    bit drop_by_enable;
    int start;
    no_list = (frame_flags[f] & FLAG_NO_LIST) != 0;

    // the registers run rewrites the last frame's table rows during the readout of the frame two before it
    if (test_name == "registers" && f == frame_total - 2 && f > 0) registers_refit(f - 1, f + 1);

    // table rows go in at once, the scene keeps them off the lists still being read
    write_frame_tables(frame_first_command[f], frame_end_command[f]);

    // ENABLE is low through a listless frame that nothing else drops; a readout still running drops it
    load_frame(f);
    drop_by_enable = no_list && !reset_planned && lists_collected >= frame_lists_before[f];
    if (drop_by_enable) begin
      set_enable(1'b0);
      if (test_name == "registers") begin
        repeat (2) @(negedge clk);
        register_expect(REG_STATUS, 32'h0000_0011, 32'h0000_0001, "STATUS with ENABLE low");
        register_read(REG_OVERRUN_COUNT, overruns_before);
      end
    end

    // hand the frame to the stripe drivers
    start = (next_start > cycle + 1) ? next_start : cycle + 1;
    if (start > next_start) $display("note: frame %0d starts %0d clocks late", f, start - next_start);
    play_frame_index = f;
    play_start_cycle = start;
    play_armed = 1'b1;
    $display("frame %0d: first pixel at cycle %0d (flags %0d, hblank %0d, vblank %0d)", f, start, frame_flags[f],
             frame_hblank[f], frame_vblank[f]);
    while (frames_finished <= f) @(frame_finished);
    next_start = frame_last_pixel[f] + frame_vblank[f] + 1;

    if (frame_status[f] == FRAME_CUT) begin
      reset_pulse(1'b0);
      fork
        watch_ready();
      join_none
    end else if (drop_by_enable) begin
      set_enable(1'b1);

      // every partition drops its sof, and no readout starts
      if (test_name == "registers") begin
        repeat (2) @(negedge clk);
        register_expect(REG_STATUS, 32'h0000_0011, 32'h0000_0011, "STATUS with ENABLE high");
        register_expect(REG_OVERRUN_COUNT, '1, overruns_before + 4, "OVERRUN_COUNT after a frame with ENABLE low");
        repeat (latency_bound) @(negedge clk);
        register_expect(REG_FRAME_COUNT, '1, 32'(frame_count_expected), "FRAME_COUNT after a frame with ENABLE low");
        register_expect(REG_STATUS, 32'h0000_0006, 32'h0, "STATUS after a frame with ENABLE low");
      end
    end else if (reset_planned && reset_where == 1) begin
      start = cycle;
      forever begin
        register_read(REG_STATUS, data);
        if (data[STATUS_READOUT]) break;
        if (cycle > start + READOUT_TIMEOUT) fail("STATUS.READOUT never set");
      end
      repeat (reset_argument) @(negedge clk);
      $display("frame %0d: reset %0d clocks into the readout, cycle %0d", f, reset_argument, cycle);
      reset_pulse(1'b0);
      fork
        watch_ready();
      join_none
    end else if (test_name == "registers" && !no_list && frame_lists_before[f] == 0) begin
      registers_during_readout(f);
    end
  endtask

  // Leave capture for func and come back, with both clocks stopped low. Each region clock is a plain multiplexer of
  // the two, so a change of test_mode then gives no region an edge, and the partitions stay in step.
  task automatic mode_changes_stopped();
    test_clk_run = 1'b0;
    #(20.0);
    repeat (MODE_CHANGES) begin
      test_mode = 1'b0;
      #(5.0);
      test_mode = 1'b1;
      #(5.0);
    end
    test_clk_run = 1'b1;
  endtask

  // capture mode: every region takes rst_n straight, so all partitions end their clear sweeps on one edge, also
  // across changes of test_mode made with both clocks stopped
  task automatic capture_reset_check();
    logic [31:0] data;
    int edges;
    int ready_edge;
    clk_run = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    test_clk_run = 1'b1;
    for (int attempt = 0; attempt < CAPTURE_RESETS; attempt++) begin
      @(negedge test_clk);
      rst_n = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      repeat (4) @(negedge test_clk);
      if (obs_valid || reg_ack || reg_rdata != 0) fail("outputs not cleared by reset in capture");
      rst_n = 1'b1;

      // poll STATUS back to back, from a different first edge in each attempt
      edges = 0;
      repeat (attempt) begin
        @(negedge test_clk);
        edges++;
      end
      reg_req = 1'b1;
      reg_addr = REG_STATUS;
      ready_edge = -1;
      while (ready_edge < 0) begin
        @(negedge test_clk);
        edges++;
        if (edges == MODE_CHANGE_EDGE) mode_changes_stopped();
        if (reg_ack) begin
          data = reg_rdata;
          if (data[11:8] != 4'h0 && data[11:8] != 4'hF)
            fail($sformatf("STATUS %08h in capture: partitions left their clear sweeps apart", data));
          if (data[STATUS_READY] != (data[11:8] == 4'hF))
            fail($sformatf("STATUS %08h in capture: READY differs from READY_N", data));
          if (data[STATUS_READY]) ready_edge = edges;
        end
        if (edges > SWEEP_CLOCKS + CAPTURE_READY_LATE) fail("STATUS.READY not set in capture");
      end
      reg_req = 1'b0;
      reg_addr = '0;
      if (ready_edge < SWEEP_CLOCKS)
        fail($sformatf("STATUS.READY set %0d test_clk edges after release in capture", ready_edge));
      $display("capture: READY %0d test_clk edges after release, %0d changes of test_mode at edge %0d", ready_edge,
               2 * MODE_CHANGES, MODE_CHANGE_EDGE);
    end

    // back to func with the design held in reset
    @(negedge test_clk);
    rst_n = 1'b0;
    test_clk_run = 1'b0;
    #(20.0);
    test_mode = 1'b0;
  endtask

  // Built-in runs write their scene and lists here instead of reading tests/cases. Their maps are one-pixel
  // cells that touch no other cell, so each cell is one record, which the bench derives without the model.
  // The loops below run over whole maps rather than short constant ranges, because Verilator unrolls short
  // loops and the task calls inside them would then be copied thousands of times.
  localparam int BUILT_PATIENCE = 20000;
  localparam int QUEUE_GAP = 16000;
  localparam int QUEUE_READY_DELAY = 200;
  localparam int COUNT_DELAY = 64;
  localparam int STALL_CASES = 4;
  int queue_stalls [STALL_CASES] = '{0, 100, 300, 1000};

  // The second list of queue_depth has obs_ready low for 400 clocks at LANES 2 and 200 at LANES 4. The filled queue
  // holds the records of about 17 map rows at 30 records per two rows, which covers about 510 and 270 clocks.
  localparam int QUEUE_DEPTH_CASES = 2;
  localparam int QUEUE_DEPTH_STALL = 800 / LANES;

  // allow for the STATUS polls, which take about three clocks each and fall on other clocks in each list
  localparam int QUEUE_DEPTH_SLACK = 8;
  localparam int QUEUE_POLL_WAIT = 16;
  int readout_fall [QUEUE_DEPTH_CASES];
  int build_command = 0;
  int build_word = 0;
  int build_frames = 0;
  int build_lists = 0;

  function automatic bit built_in(input string name);
    return name == "accept_overrun" || name == "accept_restart" || name == "accept_timeout" ||
           name == "accept_missing_sof" || name == "accept_missing_sof_short" || name == "queue_stall" ||
           name == "queue_depth";
  endfunction

  task automatic scene_put(input int op, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    if (4 * build_command + 3 >= SCENE_WORDS) fail("built-in scene too long");
    scene_words[4 * build_command] = 32'(op);
    scene_words[4 * build_command + 1] = a;
    scene_words[4 * build_command + 2] = b;
    scene_words[4 * build_command + 3] = c;
    build_command++;
  endtask

  task automatic scene_frame(input int flags, input int hblank, input int vblank, input int slack);
    frame_latency_slack[build_frames] = slack;
    build_frames++;
    scene_put(OP_FRAME, 32'(flags), 32'(hblank), 32'(vblank));
  endtask

  task automatic scene_stop(input int line);
    scene_put(OP_EVENT, 32'(EVENT_STOP), 32'(line), 32'h0);
  endtask

  task automatic scene_short_line(input int stripe, input int line, input int pixels);
    scene_put(OP_EVENT, (32'(stripe) << 28) | 32'(EVENT_SHORT_LINE), 32'(line), 32'(STRIPE_COLUMNS - pixels));
  endtask

  task automatic scene_no_sof(input int stripe);
    scene_put(OP_EVENT, (32'(stripe) << 28) | 32'(EVENT_NO_SOF), 32'h0, 32'h0);
  endtask

  // one pixel that lands in a map cell
  task automatic scene_cell(input int column, input int disparity, input int line, input int offset);
    scene_put(OP_POINT, 32'(column / BINS_PER_STRIPE), 32'(BIN_WIDTH * (column % BINS_PER_STRIPE) + offset),
              (32'(line) << 16) | 32'(disparity));
  endtask

  // a cell on every fourth map row, spread over the columns and the given lines
  task automatic scene_sparse(input int seed, input int lines);
    int k;
    for (int disparity = 0; disparity < MAP_ROWS; disparity++) begin
      if (disparity % 4 != 1 + 2 * (seed % 2)) continue;
      k = disparity / 4;
      scene_cell((7 * k + 3 * seed + 1) % MAP_COLUMNS, disparity, (131 * k + 17 * seed) % lines,
                 (5 * k + seed) % BIN_WIDTH);
    end
  endtask

  // one-cell blobs on map columns 0, 2, ..., 58 of map rows 1, 3, ..., 127, 32 rows of a column per line
  task automatic scene_singletons();
    int column;
    int disparity;
    for (int place = 0; place < MAP_COLUMNS * MAP_ROWS; place++) begin
      column = place / MAP_ROWS;
      disparity = place % MAP_ROWS;
      if (column % 2 == 0 && disparity % 2 == 1)
        scene_cell(column, disparity, (disparity / 2) / BIN_WIDTH, (disparity / 2) % BIN_WIDTH);
    end
  endtask

  // the list of a built frame from its cells on the given stripes, at the next free place in expect_words
  task automatic expect_frame(input int frame, input logic [3:0] stripes, input bit frame_error, output int offset,
                              output int records);
    int count [MAP_COLUMNS][MAP_ROWS];
    int top [MAP_COLUMNS][MAP_ROWS];
    int bottom [MAP_COLUMNS][MAP_ROWS];
    int seen;
    int first;
    int last;
    int stripe;
    int column;
    int disparity;
    int line;
    int header;
    int c;
    int d;
    logic [63:0] record;

    // the frame's commands
    seen = -1;
    first = -1;
    last = build_command;
    for (int command = 0; command < build_command; command++) begin
      if (int'(scene_words[4 * command]) == OP_FRAME) begin
        seen++;
        if (seen == frame) first = command + 1;
        if (seen == frame + 1) begin
          last = command;
          break;
        end
      end
    end
    if (first < 0) fail($sformatf("built-in scene has no frame %0d", frame));

    // map of the counted stripes
    for (int place = 0; place < MAP_COLUMNS * MAP_ROWS; place++) begin
      count[place / MAP_ROWS][place % MAP_ROWS] = 0;
      top[place / MAP_ROWS][place % MAP_ROWS] = FRAME_LINES;
      bottom[place / MAP_ROWS][place % MAP_ROWS] = 0;
    end
    for (int command = first; command < last; command++) begin
      if (int'(scene_words[4 * command]) != OP_POINT) continue;
      stripe = int'(scene_words[4 * command + 1]);
      column = BINS_PER_STRIPE * stripe + int'(scene_words[4 * command + 2]) / BIN_WIDTH;
      line = int'(scene_words[4 * command + 3][26:16]);
      disparity = int'(scene_words[4 * command + 3][6:0]);
      if (!stripes[stripe] || disparity == 0) continue;
      count[column][disparity]++;
      if (line < top[column][disparity]) top[column][disparity] = line;
      if (line > bottom[column][disparity]) bottom[column][disparity] = line;
    end

    // one record per cell, which must not touch another
    header = build_word;
    build_word++;
    offset = build_word;
    records = 0;
    for (int place = 0; place < MAP_COLUMNS * MAP_ROWS; place++) begin
      c = place / MAP_ROWS;
      d = place % MAP_ROWS;
      if (count[c][d] == 0) continue;
      for (int i = -1; i <= 1; i++)
        for (int j = -1; j <= 1; j++)
          if ((i != 0 || j != 0) && c + i >= 0 && c + i < MAP_COLUMNS && d + j >= 0 && d + j < MAP_ROWS &&
              count[c + i][d + j] != 0)
            fail($sformatf("built-in map of frame %0d: cells %0d/%0d and %0d/%0d touch", frame, c, d, c + i, d + j));
      record = {6'(c), 6'(c), 7'(d), 7'(d), 11'(top[c][d]), 11'(bottom[c][d]), 16'(count[c][d])};
      expect_words[build_word] = record[63:32];
      expect_words[build_word + 1] = record[31:0];
      build_word += 2;
      records++;
    end
    expect_words[header] = {16'(frame_error), 16'(records)};
  endtask

  task automatic expect_list(input int frame, input logic [3:0] stripes, input bit frame_error);
    int offset;
    int records;
    expect_frame(frame, stripes, frame_error, offset, records);
    build_lists++;
  endtask

  task automatic build_case();
    logic [3:0] all_stripes;
    logic [3:0] without_stripe_2;
    int errors;
    int overruns;
    int cases;
    int stall;
    all_stripes = 4'b1111;
    without_stripe_2 = 4'b1011;
    build_command = 0;
    build_word = 1;
    build_frames = 0;
    build_lists = 0;
    foreach (scene_words[i]) scene_words[i] = '1;
    foreach (expect_words[i]) expect_words[i] = '1;
    case (test_name)

      // a full frame, then the next frame's sof in the clock after its last pixel and 20 more lines
      "accept_overrun": begin
        scene_frame(FLAG_CHECK_LATENCY, 0, 0, 0);
        scene_sparse(1, FRAME_LINES);
        scene_frame(FLAG_NO_LIST, 0, FRAME_GAP, 0);
        scene_sparse(2, 20);
        scene_stop(19);
        expect_list(0, all_stripes, 1'b0);
        errors = 0;
        overruns = 4;
      end

      // four lines, ended by a sof in the next clock that 40 lines follow
      "accept_restart": begin
        scene_frame(FLAG_CHECK_LATENCY, 0, 0, 1);
        scene_sparse(1, 4);
        scene_stop(3);
        scene_frame(FLAG_NO_LIST, 0, FRAME_GAP, 0);
        scene_sparse(2, 40);
        scene_stop(39);
        expect_list(0, all_stripes, 1'b1);
        errors = 4;
        overruns = 0;
      end

      // two lines, a time-out, and six lines without sof from the clock after it
      "accept_timeout": begin
        scene_frame(FLAG_CHECK_LATENCY, 0, IDLE_TIMEOUT, IDLE_TIMEOUT);
        scene_sparse(1, 2);
        scene_stop(1);
        scene_frame(FLAG_NO_LIST, 0, FRAME_GAP, 0);
        for (int s = 0; s < 4; s++) scene_no_sof(s);
        scene_sparse(2, 6);
        scene_stop(5);
        expect_list(0, all_stripes, 1'b1);
        errors = 4;
        overruns = 0;
      end

      // a full frame without sof on stripe 2, and a full frame from the clock after it
      "accept_missing_sof": begin
        scene_frame(FLAG_CHECK_LATENCY, 0, 0, 0);
        scene_no_sof(2);
        scene_sparse(1, FRAME_LINES);
        scene_frame(FLAG_NO_LIST, 0, FRAME_GAP, 0);
        scene_sparse(2, FRAME_LINES);
        expect_list(0, without_stripe_2, 1'b1);
        errors = 0;
        overruns = 4;
      end

      // four lines without sof on stripe 2, 30 clocks idle, then four lines of a frame that ends by time-out
      "accept_missing_sof_short": begin
        scene_frame(FLAG_CHECK_LATENCY, 0, 30, 31);
        scene_no_sof(2);
        scene_sparse(1, 4);
        scene_stop(3);
        scene_frame(FLAG_NO_LIST, 30, FRAME_GAP, 0);
        scene_sparse(2, 4);
        scene_stop(3);
        expect_list(0, without_stripe_2, 1'b1);
        errors = 3;
        overruns = 1;
      end

      // The 1,920-blob map, ended by a frame of one sof pixel, once for each obs_ready stall. queue_stall places its
      // stalls after the first record, and queue_depth waits for the first list's readout end to place its own.
      "queue_stall", "queue_depth": begin
        cases = (test_name == "queue_stall") ? STALL_CASES : QUEUE_DEPTH_CASES;
        for (int i = 0; i < cases; i++) begin
          stall = (test_name == "queue_stall") ? queue_stalls[i] : i * QUEUE_DEPTH_STALL;
          scene_frame(FLAG_CHECK_LATENCY, 0, 0, 1 + stall);
          if (test_name == "queue_stall") scene_put(OP_READY, 32'd2, 32'(QUEUE_READY_DELAY), 32'(stall));
          else scene_put(OP_READY, 32'd4, 32'h0, 32'(stall));
          scene_singletons();
          scene_stop(3);
          scene_frame(FLAG_NO_LIST, 0, QUEUE_GAP, 0);
          for (int s = 0; s < 4; s++) scene_short_line(s, 0, 1);
          scene_stop(0);
        end
        for (int i = 0; i < cases; i++) expect_list(2 * i, all_stripes, 1'b1);
        foreach (readout_fall[i]) readout_fall[i] = -1;
        errors = 4 * cases;
        overruns = 0;
      end
      default: fail($sformatf("no built-in run %s", test_name));
    endcase
    scene_put(OP_END, 32'h0, 32'h0, 32'h0);
    expect_words[0] = 32'(build_lists);
    expect_words[build_word] = 32'(errors);
    expect_words[build_word + 1] = 32'(overruns);
    list_patience = BUILT_PATIENCE;
  endtask

  // OVERRUN_COUNT and ERROR_COUNT shortly after a frame's sof, which show the stripes that dropped it
  task automatic expect_counts_after_sof(input int f, input int overruns, input int errors);
    logic [31:0] overruns_read;
    logic [31:0] errors_read;
    while (!(play_active && play_frame_index == f) && frames_finished <= f) @(negedge clk);
    repeat (COUNT_DELAY) @(negedge clk);
    register_read(REG_OVERRUN_COUNT, overruns_read);
    register_read(REG_ERROR_COUNT, errors_read);
    $display("frame %0d: OVERRUN_COUNT %0d and ERROR_COUNT %0d, %0d clocks after its first pixel", f, overruns_read,
             errors_read, cycle - play_start_cycle);
    if (overruns_read != 32'(overruns) || errors_read != 32'(errors))
      fail($sformatf("frame %0d: OVERRUN_COUNT %0d and ERROR_COUNT %0d after its sof, expected %0d and %0d", f,
                     overruns_read, errors_read, overruns, errors));
  endtask

  task automatic built_in_watch();
    case (test_name)
      "accept_overrun": expect_counts_after_sof(1, 4, 0);
      "accept_restart": expect_counts_after_sof(1, 0, 4);
      "accept_timeout": expect_counts_after_sof(1, 0, 4);
      "accept_missing_sof": expect_counts_after_sof(1, 4, 0);
      "accept_missing_sof_short": expect_counts_after_sof(1, 1, 3);
      "queue_depth": queue_depth_watch();
      default: ;
    endcase
  endtask

  // each clock of obs_ready low may delay the list by one clock against the run without a stall
  task automatic queue_stall_check(input int index);
    int limit;
    if (index == 0) begin
      $display("queue_stall: no stall, list complete %0d clocks after the ending sof", list_cycles_seen[0] - 1);
      $display("FIGURE queue_list_cycles %0d", list_cycles_seen[0] - 1);
      return;
    end
    limit = list_cycles_seen[0] + queue_stalls[index];
    $display("queue_stall: obs_ready low %0d clocks, list complete %0d clocks after the ending sof, limit %0d",
             queue_stalls[index], list_cycles_seen[index] - 1, limit - 1);
    if (list_cycles_seen[index] > limit)
      fail($sformatf("list %0d: obs_ready low for %0d clocks delayed the list by %0d clocks", index,
                     queue_stalls[index], list_cycles_seen[index] - list_cycles_seen[0]));
  endtask

  // Poll STATUS.READOUT through each list, clocks counted from the ending sof. The first list's readout end places
  // the stall of every later list, which starts half its length before that clock.
  task automatic queue_depth_watch();
    logic [31:0] data;
    int f;
    int start;
    for (int index = 0; index < list_total; index++) begin
      f = list_frame[index];
      while (frames_finished <= f) @(frame_finished);
      start = frame_last_pixel[f] + 1;

      // wait for the readout to start, then for its end
      data = '0;
      while (!data[STATUS_READOUT]) begin
        register_read(REG_STATUS, data);
        if (cycle > start + READOUT_TIMEOUT) fail($sformatf("list %0d: STATUS.READOUT never set", index));
      end
      while (data[STATUS_READOUT]) begin
        register_read(REG_STATUS, data);
        if (cycle > start + READOUT_TIMEOUT)
          fail($sformatf("list %0d: STATUS.READOUT still set %0d clocks after the ending sof", index, cycle - start));
      end
      readout_fall[index] = register_present_cycle - start;
      $display("queue_depth: list %0d, STATUS.READOUT first reads 0 at clock %0d", index, readout_fall[index]);

      // place the later stalls
      if (index == 0) begin
        for (int later = 1; later < list_total; later++) begin
          list_ready_b[later] = readout_fall[0] - list_ready_c[later] / 2;
          $display("queue_depth: list %0d will have obs_ready low from clock %0d to %0d", later, list_ready_b[later],
                   list_ready_b[later] + list_ready_c[later] - 1);
        end
      end
    end
  endtask

  // While the queue takes the records of the stall, the readout ends as it does without one, and each clock of
  // obs_ready low costs at most one clock of list latency
  task automatic queue_depth_check(input int index);
    int stall_end;
    int limit;
    for (int k = 0; k < QUEUE_POLL_WAIT && readout_fall[index] < 0; k++) @(negedge clk);
    if (readout_fall[index] < 0) fail($sformatf("list %0d complete before STATUS.READOUT was seen to fall", index));
    if (index == 0) begin
      $display("queue_depth: no stall, READOUT falls by clock %0d, list complete at clock %0d", readout_fall[0],
               list_cycles_seen[0] - 1);
      return;
    end
    stall_end = list_ready_b[index] + list_ready_c[index];
    limit = list_cycles_seen[0] + list_ready_c[index];
    $display("queue_depth: obs_ready low from clock %0d to %0d, READOUT falls by clock %0d (%0d without the stall)",
             list_ready_b[index], stall_end - 1, readout_fall[index], readout_fall[0]);
    $display("queue_depth: list complete at clock %0d (%0d without the stall), limit %0d", list_cycles_seen[index] - 1,
             list_cycles_seen[0] - 1, limit - 1);
    if (readout_fall[index] >= stall_end)
      fail($sformatf("list %0d: STATUS.READOUT fell by clock %0d, after obs_ready low ended at clock %0d", index,
                     readout_fall[index], stall_end - 1));
    if (readout_fall[index] > readout_fall[0] + QUEUE_DEPTH_SLACK)
      fail($sformatf("list %0d: obs_ready low delayed the end of the readout by %0d clocks, more than %0d", index,
                     readout_fall[index] - readout_fall[0], QUEUE_DEPTH_SLACK));
    if (list_cycles_seen[index] > limit)
      fail($sformatf("list %0d: obs_ready low for %0d clocks delayed the list by %0d clocks", index,
                     list_ready_c[index], list_cycles_seen[index] - list_cycles_seen[0]));
  endtask

  // a later scene of the same run replaces the watchdog of the one before
  int scene_number = 0;

  task automatic watchdog(input real budget, input int number);
    #(budget * period_ns);
    if (number == scene_number) fail("watchdog");
  endtask

  // set up a scene that follows the run's own, played from a power-up reset
  task automatic start_follow_up(input string name);
    $display("scene %s follows, cycle %0d", name, cycle);
    test_name = name;
    frame_total = 0;
    pre_table_end = 0;
    frames_finished = 0;
    list_total = 0;
    lists_collected = 0;
    lists_checked = 0;
    done_pending = 1'b0;
    offer_seen = 1'b0;
    ready_list = -1;
    worst_list_cycles = -1;
  endtask

  // scene-driven runs
  task automatic run_scene();
    logic [31:0] data;
    real budget;
    int next_start;
    if (built_in(test_name)) build_case();
    else load_cases();
    parse_scene();
    parse_expect();
    $display("scene %s: %0d frames, %0d lists", test_name, frame_total, list_total);

    // watchdog from the scene length
    budget = 600000.0;
    for (int f = 0; f < frame_total; f++)
      budget += real'(FRAME_LINES) * real'(2 * STRIPE_COLUMNS + 64 + frame_hblank[f]) +
                real'(frame_vblank[f]) + 200000.0;
    scene_number++;
    fork
      watchdog(budget, scene_number);
    join_none

    // power-up reset and table set-up
    if (test_name == "reset") capture_reset_check();
    clk_run = 1'b1;
    reset_pulse(1'b1);
    fork
      watch_ready();
    join_none
    if (test_name == "registers") registers_reset_values();
    while (!ready_seen) @(ready_event);
    register_read(REG_CONFIG, data);
    lanes = int'(data[3:0]);
    if (lanes != LANES || lanes < 2 || lanes > 4) fail($sformatf("CONFIG.LANES reads %0d", lanes));
    row_clocks = 60 / lanes;
    latency_bound = 1024 + 7680 / lanes;
    $display("FIGURE lanes %0d", lanes);
    if (test_name == "registers") registers_table_window();
    for (int d = 0; d < 128; d++) table_write(d, 32'h0);
    write_frame_tables(0, pre_table_end);
    set_enable(1'b1);
    if (test_name == "registers") begin
      repeat (2) @(negedge clk);
      register_expect(REG_STATUS, 32'h0000_FF1F, 32'h0000_0F11, "STATUS when enabled");
    end

    // frames and lists
    fork
      check_lists();
      built_in_watch();
    join_none
    next_start = cycle + FRAME_GAP;
    for (int f = 0; f < frame_total; f++) play_frame(f, next_start);
    while (lists_checked < list_total) @(list_checked);

    // nothing more may come
    repeat (TAIL_CLOCKS) @(negedge clk);
    if (record_count != 0 || done_pending || offer_seen) fail("records after the last expected list");
    register_expect(REG_FRAME_COUNT, '1, 32'(frame_count_expected), "FRAME_COUNT at the end");
    register_read(REG_STATUS, data);
    if (data[STATUS_READOUT] || data[STATUS_LIST_BUSY] || !data[STATUS_READY])
      fail($sformatf("STATUS %08h at the end", data));
    register_read(REG_ERROR_COUNT, data);
    $display("ERROR_COUNT %0d, expected %0d", data, expected_errors);
    if (expected_errors != '1 && data != expected_errors) fail("ERROR_COUNT differs from the model");
    register_read(REG_OVERRUN_COUNT, data);
    $display("OVERRUN_COUNT %0d, expected %0d", data, expected_overruns);
    if (expected_overruns != '1 && data != expected_overruns) fail("OVERRUN_COUNT differs from the model");

    // clear the counters
    if (test_name == "registers") begin
      register_write(REG_CONTROL, 32'h0000_0003);
      register_expect(REG_CONTROL, '1, 32'h0000_0001, "CONTROL after CLEAR_COUNTS");
      register_expect(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT after CLEAR_COUNTS");
      register_expect(REG_OVERRUN_COUNT, '1, 32'h0, "OVERRUN_COUNT after CLEAR_COUNTS");
      register_expect(REG_ERROR_COUNT, '1, 32'h0, "ERROR_COUNT after CLEAR_COUNTS");
      $display("registers: CLEAR_COUNTS checked");
    end
    if (worst_list_cycles >= 0) $display("FIGURE list_cycles %0d", worst_list_cycles);
    label_watch_report();
  endtask

  // labels in use and reuse, seen inside the labeling unit
  task automatic label_watch_report();
`ifdef LABEL_WATCH
    if (!label_watch_state::bound) fail("label watch not bound: no blob_labeler in this design");
    $display("label watch: %0d labels in use at most (limit %0d), %0d allocations checked", label_watch_state::peak,
             RECORD_SLOTS + MAP_COLUMNS - 2, label_watch_state::allocations);
    $display("FIGURE labels_in_use %0d", label_watch_state::peak);
    if (label_watch_state::closures > 0) begin
      $display("label watch: %0d closures of 16 or more roots (up to %0d), each done %0d scan clocks after its capture",
               label_watch_state::closures, label_watch_state::closure_roots, label_watch_state::closure_scan_clocks);
      $display("label watch: captures %0d to %0d clocks after the row's last beat reached the unit",
               label_watch_state::closure_delay_low, label_watch_state::closure_delay_high);
      $display("FIGURE closure_scan_clocks %0d", label_watch_state::closure_scan_clocks);
    end
    if (test_name == "labels" && label_watch_state::closures == 0) fail("no closure of 16 or more roots was timed");
`else
    if (test_name == "labels") begin
      $display("labels: NOT RUN: the count of labels in use, the closure timing and the reuse assertion need the");
      $display("labels: NOT RUN: label watch, which only the RTL bench with LABEL_WATCH compiles");
    end
`endif
  endtask

  // shift workload: staggered test clock, random scan data
  task automatic run_shift();
    logic [31:0] state;
    clk_run = 1'b0;
    test_clk_run = 1'b1;

    // shift straight out of reset, so that every chain holds zeros
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge test_clk);
    rst_n = 1'b0;
    repeat (8) @(negedge test_clk);
    if (obs_valid || reg_ack || scan_out != 0) fail("outputs not cleared by reset in shift");
    rst_n = 1'b1;

    // one new scan_in word per shift cycle of five test_clk periods, the fill and then the power window
    state = 32'h6D2B_79F5;
    for (int shift = 0; shift < SHIFT_TOTAL_CYCLES; shift++) begin
      if (shift == SHIFT_FILL_CYCLES) begin
        $display("shift: %0d fill cycles done, power window opens", SHIFT_FILL_CYCLES);
        $display("FIGURE shift_window_start_ns %0d", $rtoi($realtime));
      end
      state = xorshift(state);
      scan_in = state[19:0];
      repeat (5) begin
        @(negedge test_clk);
        // obs_valid and reg_ack are not checked here: once scan is stitched
        // their flip-flops are on the chains and carry shifted data
        if (shift < SHIFT_QUIET_CYCLES && scan_out != 0)
          fail($sformatf("scan_out %05h in shift cycle %0d after reset", scan_out, shift));
      end
    end
    $display("FIGURE shift_window_end_ns %0d", $rtoi($realtime));
    scan_en = 1'b0;
    scan_in = '0;
    repeat (5) @(negedge test_clk);
    $display("shift: %0d fill and %0d window shift cycles of five test_clk periods", SHIFT_FILL_CYCLES,
             SHIFT_CYCLES);
  endtask

  // stagger runs drive test_clk by hand: inputs change 1 ns before a rising edge, outputs are sampled 1 ns
  // before the next one
  task automatic test_tick();
    #1 test_clk = 1'b1;
    #5 test_clk = 1'b0;
    #4;
  endtask

  // reset with test_clk stopped, as the tester must in test mode
  task automatic test_reset();
    #10 rst_n = 1'b0;
    #20 rst_n = 1'b1;
    #9;
  endtask

  function automatic logic [103:0] top_outputs();
    return {obs_valid, obs_last, obs_data, reg_ack, reg_rdata, scan_out[19:16]};
  endfunction

  // shift: every change of an output follows an edge of its own region
  task automatic stagger_flush(output bit stitched_top);
    logic [31:0] state;
    logic [103:0] top_before;
    logic [19:0] chains_before;
    int edge_index;
    int top_changes;
    int acks_seen;
    string how;
    stitched_top = 1'b0;
    top_changes = 0;
    acks_seen = 0;
    edge_index = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_CONFIG;
    test_reset();
    if (obs_valid || reg_ack || scan_out != 0) fail("outputs not cleared by reset in shift");
    top_before = top_outputs();
    chains_before = scan_out;
    state = 32'h3C6E_F372;
    for (int shift = 0; shift < STAGGER_FLUSH_CYCLES; shift++) begin
      state = xorshift(state);
      scan_in = state[19:0];
      for (int slot = 0; slot < REGIONS; slot++) begin
        test_tick();
        if (top_outputs() != top_before) begin
          if (slot != REGIONS - 1)
            fail($sformatf("an output of the top changed at shift edge %0d, slot %0d", edge_index, slot));
          top_changes++;
        end
        for (int k = 0; k < REGIONS - 1; k++)
          if (scan_out[4 * k +: 4] != chains_before[4 * k +: 4] && slot != k)
            fail($sformatf("scan_out of u_histogram_%0d changed at shift edge %0d, slot %0d", k, edge_index, slot));
        if (scan_out[19:16] != chains_before[19:16]) stitched_top = 1'b1;
        if (reg_ack && reg_rdata == 32'(LANES)) acks_seen++;
        top_before = top_outputs();
        chains_before = scan_out;
        edge_index++;
      end
    end
    if (top_changes == 0) fail("no output of the top changed in shift, so the top region took no edge");
    if (!stitched_top && acks_seen == 0) fail("a register read held through shift was never acknowledged");
    reg_req = 1'b0;
    reg_addr = '0;
    scan_en = 1'b0;
    how = stitched_top ? "the top chains are stitched" : "register reads were acknowledged";
    $display("stagger: %0d shift edges, every output changed only after its own slot (%0d changes of the top, %s)",
             edge_index, top_changes, how);
  endtask

  // partition chains that follow scan_in show it on READY_N and DONE_N through a STATUS read held in shift
  task automatic stagger_probe(output bit stitched_partitions);
    logic [31:0] status [2];
    int acks;
    test_mode = 1'b1;
    scan_en = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    test_reset();
    acks = 0;
    for (int phase = 0; phase < 2; phase++) begin
      scan_in = (phase == 0) ? 20'h0FFFF : 20'h00000;
      status[phase] = '0;
      repeat (REGIONS * STAGGER_PROBE_CYCLES) begin
        test_tick();
        if (reg_ack) begin
          status[phase] = reg_rdata;
          acks++;
        end
      end
    end
    if (acks == 0) fail("STATUS read held through shift was never acknowledged");
    stitched_partitions = status[0][15:8] == 8'hFF && status[1][15:8] == 8'h00;
    reg_req = 1'b0;
    reg_addr = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("stagger: STATUS %08h after ones and %08h after zeros on the partition chains", status[0], status[1]);
  endtask

  // bursts of shift edges for slots below the given one, each closed by a capture edge; partitions whose slot
  // came up then end their clear sweeps one edge earlier per burst; returns the edges to the first READY_N
  task automatic stagger_bursts(input int slots, input int baseline, output int first_edge);
    int edges;
    int full_edge;
    int expected;
    logic [3:0] first_mask;
    logic [3:0] want_mask;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    test_reset();
    edges = 0;
    for (int burst = 0; burst < STAGGER_BURSTS; burst++) begin
      scan_en = 1'b1;
      repeat (slots) begin
        test_tick();
        edges++;
      end
      scan_en = 1'b0;
      test_tick();
      edges++;
    end

    // capture with STATUS read back to back until every partition is ready
    reg_req = 1'b1;
    reg_addr = REG_STATUS;
    first_edge = -1;
    full_edge = -1;
    first_mask = '0;
    while (full_edge < 0) begin
      test_tick();
      edges++;
      if (reg_ack && reg_rdata[11:8] != 4'h0) begin
        if (first_edge < 0) begin
          first_edge = edges;
          first_mask = reg_rdata[11:8];
        end
        if (reg_rdata[11:8] == 4'hF) full_edge = edges;
      end
      if (edges > STAGGER_BURSTS * REGIONS + SWEEP_CLOCKS + CAPTURE_READY_LATE)
        fail($sformatf("partitions not ready after bursts of %0d shift edges", slots));
    end
    reg_req = 1'b0;
    reg_addr = '0;

    // slots 0 to slots-1 took one edge more per burst
    want_mask = (slots == 0) ? 4'hF : 4'((1 << slots) - 1);
    if (first_mask != want_mask)
      fail($sformatf("bursts of %0d shift edges: READY_N %04b rose first, expected %04b", slots, first_mask,
                     want_mask));
    if (slots > 0) begin
      if (slots < REGIONS - 1 && (full_edge - first_edge < STAGGER_BURSTS - STAGGER_SLACK ||
                                  full_edge - first_edge > STAGGER_BURSTS + STAGGER_SLACK))
        fail($sformatf("bursts of %0d shift edges: READY_N full %0d edges after the first, expected %0d", slots,
                       full_edge - first_edge, STAGGER_BURSTS));
      expected = baseline + STAGGER_BURSTS * (slots - 1);
      if (first_edge < expected - STAGGER_SLACK || first_edge > expected + STAGGER_SLACK)
        fail($sformatf("bursts of %0d shift edges: first READY_N after %0d edges, expected %0d", slots, first_edge,
                       expected));
    end
    $display("stagger: bursts of %0d shift edges, READY_N %04b after %0d edges and 1111 after %0d", slots,
             first_mask, first_edge, full_edge);
  endtask

  // stagger run: the edges of each region in shift, seen at the ports
  task automatic run_stagger();
    bit stitched_top;
    bit stitched_partitions;
    int baseline;
    int first_edge;
    clk_run = 1'b0;
    test_clk_run = 1'b0;
    stagger_flush(stitched_top);

    // with the top chains stitched the top shifts and answers no register read in shift, and its partitions are
    // simulated as RTL
    stitched_partitions = 1'b0;
    if (!stitched_top) stagger_probe(stitched_partitions);
    if (stitched_partitions) begin
      $display("stagger: NOT RUN: the partition chains follow scan_in, so the partitions shift and the slot check");
      $display("stagger: NOT RUN: of regions 0 to 3 by their clear sweeps cannot run on this netlist");
    end else begin
      stagger_bursts(0, 0, baseline);
      for (int slots = 1; slots < REGIONS; slots++) stagger_bursts(slots, baseline, first_edge);
    end
    test_mode = 1'b0;
  endtask

  initial begin : main
    string scenes [$];
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    $display("test %s, clk period %.3f ns", test_name, period_ns);
    if (test_name == "shift") begin
      fork
        begin
          #(real'(SHIFT_TOTAL_CYCLES) * 100.0 + 1000.0);
          fail("watchdog");
        end
      join_none
      run_shift();
    end else if (test_name == "stagger") begin
      fork
        begin
          #(real'(STAGGER_FLUSH_CYCLES + 2 * STAGGER_PROBE_CYCLES) * 50.0 + 100000.0);
          fail("watchdog");
        end
      join_none
      run_stagger();
    end else begin

      // Play the run's own scene and the scenes that follow it through one call of run_scene. Verilator copies a
      // task into every place that calls it, and seven calls made the bench take 11 minutes to compile.
      scenes = '{test_name};
      case (test_name)
        "overrun": scenes = '{test_name, "accept_restart", "accept_timeout", "accept_missing_sof_short"};
        "backpressure": scenes = '{test_name, "queue_stall", "queue_depth"};
        "labels": scenes = '{test_name, "slot_folds"};
        default: ;
      endcase
      foreach (scenes[k]) begin
        if (k > 0) start_follow_up(scenes[k]);
        run_scene();
      end
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule


`ifdef LABEL_WATCH
// Label watch

module label_watch
  import obstacle_pkg::*;
(
  input logic                                  clk,
  input logic                                  rst_n,
  input logic [LABELS-1:0]                     in_use,
  input logic [LABELS-1:0]                     allocate,
  input logic [LABELS-1:0]                     retired,
  input logic [LABELS-1:0]                     closed,
  input logic [MAP_COLUMNS-1:0][$clog2(LABELS)-1:0] entry,
  input logic [MAP_COLUMNS-1:0]                entry_valid,
  input logic [RECORD_SLOTS-1:0][$clog2(LABELS)-1:0] owner,
  input logic [RECORD_SLOTS-1:0]               slot_free,
  input logic                                  issue0_valid,
  input logic [$clog2(LABELS)-1:0]             issue0_label,
  input logic                                  issue1_valid,
  input logic [$clog2(LABELS)-1:0]             issue1_label,
  input logic                                  cell_valid,
  input logic                                  cell_ready,
  input logic                                  cell_row_last,
  input logic [6:0]                            cell_row
);

  // a row retires at most 29 labels, and two rows hold them
  localparam int IN_USE_MAX = RECORD_SLOTS + MAP_COLUMNS - 2;
  localparam int BATCH_CLOCKS = 8;

  int clock_index = 0;
  int row_end_clock = -1;
  int row_end_row = 0;
  logic [LABELS-1:0] closed_before = '0;
  int batch_start = -1;
  int batch_size = 0;
  int batch_labels [LABELS];
  int batch_clocks [LABELS];

  initial label_watch_state::bound = 1'b1;

  task automatic watch_fail(input string message);
    $display("BENCH FAIL: label watch: %s (clock %0d of the labeling unit)", message, clock_index);
    $fatal(1, "bench stopped");
  endtask

  // one row closure of 16 or more roots: each scan clock takes 16 labels, so every label's capture clock agrees
  task automatic close_batch();
    int capture;
    int last;
    int group_low;
    int group_high;
    capture = batch_clocks[0] - 2 - batch_labels[0] / 16;
    last = 0;
    group_low = LABELS;
    group_high = -1;
    for (int i = 0; i < batch_size; i++) begin
      if (batch_clocks[i] - 2 - batch_labels[i] / 16 != capture)
        watch_fail($sformatf("label %0d closed %0d clocks after label %0d, not in its scan clock", batch_labels[i],
                             batch_clocks[i] - batch_clocks[0], batch_labels[0]));
      if (batch_clocks[i] - 1 - capture > last) last = batch_clocks[i] - 1 - capture;
      if (batch_labels[i] / 16 < group_low) group_low = batch_labels[i] / 16;
      if (batch_labels[i] / 16 > group_high) group_high = batch_labels[i] / 16;
    end
    if (capture < row_end_clock + 2)
      watch_fail($sformatf("closure of %0d roots captured %0d clocks after the last beat of row %0d arrived", batch_size,
                           capture - row_end_clock, row_end_row));
    if (last > 8) watch_fail($sformatf("closure of %0d roots ended %0d clocks after its capture", batch_size, last));
    label_watch_state::closures++;
    if (batch_size > label_watch_state::closure_roots) label_watch_state::closure_roots = batch_size;
    if (last > label_watch_state::closure_scan_clocks) label_watch_state::closure_scan_clocks = last;
    if (capture - row_end_clock < label_watch_state::closure_delay_low)
      label_watch_state::closure_delay_low = capture - row_end_clock;
    if (capture - row_end_clock > label_watch_state::closure_delay_high)
      label_watch_state::closure_delay_high = capture - row_end_clock;
  endtask

  always @(negedge clk) begin
    int count;
    logic [LABELS-1:0] newly_closed;
    clock_index++;
    if (!rst_n) begin
      closed_before = '0;
      batch_start = -1;
      batch_size = 0;
    end else begin

      // labels in use
      count = $countones(in_use);
      if (count > label_watch_state::peak) label_watch_state::peak = count;
      if (count > IN_USE_MAX) watch_fail($sformatf("%0d labels in use, above %0d", count, IN_USE_MAX));

      // the line holds only roots: a union renames the line before its retired label leaves the root state
      for (int i = 0; i < MAP_COLUMNS; i++)
        if (entry_valid[i] && retired[entry[i]])
          watch_fail($sformatf("line entry %0d holds label %0d, which a union has retired", i, entry[i]));

      // a label is reserved only when nothing refers to it
      for (int x = 0; x < LABELS; x++) begin
        if (allocate[x]) begin
          label_watch_state::allocations++;
          for (int i = 0; i < MAP_COLUMNS; i++)
            if (entry_valid[i] && entry[i] == x)
              watch_fail($sformatf("label %0d reserved while line entry %0d holds it", x, i));
          for (int slot = 0; slot < RECORD_SLOTS; slot++)
            if (!slot_free[slot] && owner[slot] == x)
              watch_fail($sformatf("label %0d reserved while slot %0d names it as owner", x, slot));
          if ((issue0_valid && issue0_label == x) || (issue1_valid && issue1_label == x))
            watch_fail($sformatf("label %0d reserved while an engine's first stage holds it", x));
        end
      end

      // row closures, timed against the capture found from each label's scan clock
      if (cell_valid && cell_ready && cell_row_last) begin
        row_end_clock = clock_index;
        row_end_row = int'(cell_row);
      end
      newly_closed = closed & ~closed_before;
      if (batch_start >= 0 && clock_index - batch_start >= BATCH_CLOCKS) begin
        if (batch_size >= 16) close_batch();
        batch_start = -1;
        batch_size = 0;
      end
      for (int x = 0; x < LABELS; x++) begin
        if (newly_closed[x]) begin
          if (batch_start < 0) batch_start = clock_index;
          batch_labels[batch_size] = x;
          batch_clocks[batch_size] = clock_index;
          batch_size++;
        end
      end
      closed_before = closed;
    end
  end

endmodule

bind blob_labeler label_watch u_label_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_use      (u_table.in_use),
  .allocate    (u_table.allocate),
  .retired     (u_table.retired),
  .closed      (u_table.closed),
  .entry       (u_line.entry),
  .entry_valid (u_line.entry_valid),
  .owner       (u_slots.owner),
  .slot_free   (u_slots.slot_free),
  .issue0_valid(u_engine0.issue_valid),
  .issue0_label(u_engine0.issue_label),
  .issue1_valid(u_engine1.issue_valid),
  .issue1_label(u_engine1.issue_label),
  .cell_valid  (cell_valid),
  .cell_ready  (cell_ready),
  .cell_row_last(cell_row_last),
  .cell_row    (cell_row)
);
`endif
