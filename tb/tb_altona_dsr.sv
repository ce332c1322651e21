module tb_altona_dsr;

  localparam int LATENCY = 560;
  localparam int RESULT_LIMIT = 256;
  localparam int BEATS_PER_LINE = 256;
  localparam int RESET_END = 16;
  localparam int PIX_WORDS = 2**18;
  localparam int CTRL_WORDS = 2**14;
  localparam int RES_WORDS = 2**14;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_OPS = 8192;
  localparam int SHOWN = 10;
  localparam int AXI_TIMEOUT = 4096;

  // the core reset is registered at the pins and once more in the units, so
  // the outputs and ready signals are checked from this many cycles after rst_n
  // is first sampled low
  localparam int RESET_REACH = 4;

  localparam logic [31:0] WORD_FILL = 32'hffff_ffff;
  localparam logic [83:0] RES_FILL = '1;
  localparam logic [63:0] CTRL_FILL = 64'hffff_ffff_ffff_ffff;

  logic        clk;
  logic        rst_n;
  logic        pi_valid;
  logic        pi_sof;
  logic        pi_eof;
  logic        pi_sol;
  logic        pi_eol;
  logic [31:0] pi_data;
  logic        po_valid;
  logic        po_sof;
  logic        po_eof;
  logic        po_sol;
  logic        po_eol;
  logic [31:0] po_data;
  logic        res_valid;
  logic [15:0] res_angle;
  logic [11:0] res_off_h;
  logic [11:0] res_off_v;
  logic [17:0] res_score;
  logic [15:0] res_frame;
  logic [3:0]  res_flags;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  altona_dsr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pi_valid      (pi_valid),
    .pi_sof        (pi_sof),
    .pi_eof        (pi_eof),
    .pi_sol        (pi_sol),
    .pi_eol        (pi_eol),
    .pi_data       (pi_data),
    .po_valid      (po_valid),
    .po_sof        (po_sof),
    .po_eof        (po_eof),
    .po_sol        (po_sol),
    .po_eol        (po_eol),
    .po_data       (po_data),
    .res_valid     (res_valid),
    .res_angle     (res_angle),
    .res_off_h     (res_off_h),
    .res_off_v     (res_off_v),
    .res_score     (res_score),
    .res_frame     (res_frame),
    .res_flags     (res_flags),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // cycle numbers the clk rising edges and is updated just before each one.
  // the bench samples at rising edges and drives at falling edges to keep its
  // own processes out of the race with the design's flops
  real period_ns = 1.0;
  int  cycle = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      cycle = cycle + 1;
      clk = 1'b1;
      s_axi_aclk = (cycle % 2 == 0);
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // vectors
  string test_name;
  string case_root;
  string case_dir;

  logic [63:0] ctrl_mem [CTRL_WORDS];
  logic [31:0] pix_mem [PIX_WORDS];
  logic [31:0] out_mem [PIX_WORDS];
  logic [83:0] res_mem [RES_WORDS];

  typedef struct {
    int gap;
    int lines;
    int beats;
    int fault;
    int fault_index;
    bit check_px;
    bit check_res;
    int pix_base;
    int out_base;
    int res_index;
    int sof;
    int last;
    int last_planned;
    bit core_reset;
    int core_index;
    int core_cycles;
    bit core_stop;
    int core_first;
    int core_end;
    bit reg_reset;
    int reg_index;
    int reg_cycles;
    int reg_drive;
    int reg_first;
    int reg_end;
    bit sof_taken;
    bit has_result;
    int result_ref;
    int settle;
    int win_start;
    int win_last;
    bit clean;
    int out_sof;
    int out_eof;
    int out_beats;
    int res_edge;
  } frame_t;

  typedef struct {
    bit          read;
    int          timing;
    int          delta;
    logic [7:0]  addr;
    logic [3:0]  strb;
    logic [31:0] data;
    int          prev_frame;
    int          next_frame;
    int          reset_kind;
    int          reset_frame;
  } op_t;

  frame_t frames [MAX_FRAMES];
  op_t    ops [MAX_OPS];
  int     n_frames = 0;
  int     n_ops = 0;
  int     end_cycles = 0;
  int     planned_end = 0;
  int     watchdog = 0;
  bit     plan_ready = 0;
  int     settled_count = 0;

  bit verbose = 0;
  bit finished = 0;
  int errors = 0;
  int beats_checked = 0;
  int results_checked = 0;
  int reads_checked = 0;

  // the first few mismatches of each kind are shown, keyed by the first word
  int shown [string];

  function automatic void mismatch(string text);
    string kind = text;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == " ") begin
        kind = text.substr(0, i - 1);
        break;
      end
    errors++;
    if (!shown.exists(kind))
      shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= SHOWN)
      $display("MISMATCH cycle %0d: %s", cycle, text);
    else if (shown[kind] == SHOWN + 1)
      $display("MISMATCH cycle %0d: further %s mismatches are counted but not shown", cycle, kind);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // $finish only takes effect at the end of the time step, so the caller is
  // held here to keep it from going on with a broken setup
  task automatic setup_error(string text);
    if (!finished) begin
      finished = 1;
      $display("MISMATCH cycle %0d: %s", cycle, text);
      $display("BENCH FAIL");
      $finish;
    end
    forever
      #(period_ns);
  endtask

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic bit core_held(logic [7:0] addr);
    return addr[7:2] >= 6'h08 && addr[7:2] <= 6'h0e;
  endfunction

  function automatic bit is_cmd(logic [7:0] addr);
    return addr[7:2] == 6'h02;
  endfunction

  function automatic bit blocked_by_core(op_t op);
    return op.read ? core_held(op.addr) : is_cmd(op.addr);
  endfunction

  // beats driven of a frame: all of them, or up to its cut (fault 4, no pi_eof,
  // so that a next frame with gap 0 starts with a pi_sof inside it) or its
  // early pi_eof (fault 5, on a beat that is not the last of its line)
  function automatic int frame_stop(int f);
    if (frames[f].fault == 4)
      return frames[f].fault_index;
    if (frames[f].fault == 5)
      return frames[f].fault_index + 1;
    return frames[f].beats;
  endfunction

  function automatic int beat_edge(int f, int i);
    int shift = (frames[f].fault == 2 && i >= frames[f].fault_index) ? 1 : 0;
    return frames[f].sof + i + shift;
  endfunction

  // true when a core reset is applied at or shortly before this edge
  function automatic bit core_reset_near(int at);
    if (at <= RESET_END + RESET_REACH)
      return 1;
    for (int f = 0; f < n_frames; f++)
      if (frames[f].core_reset && at >= frames[f].core_first &&
          at <= frames[f].core_end + RESET_REACH)
        return 1;
    return 0;
  endfunction

  // loading
  task automatic load_case();
    int fd;
    string names [4] = '{"ctrl", "pix", "out", "res"};

    if (!$value$plusargs("test=%s", test_name))
      setup_error("no +test=NAME given");
    // an ECO's copy of the project keeps its cases under its own folder
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case_dir = {case_root, "/", test_name, "/"};
    foreach (names[i]) begin
      fd = $fopen({case_dir, names[i], ".hex"}, "r");
      if (fd == 0)
        setup_error({"cannot open ", case_dir, names[i], ".hex"});
      $fclose(fd);
    end

    for (int i = 0; i < CTRL_WORDS; i++)
      ctrl_mem[i] = CTRL_FILL;
    for (int i = 0; i < PIX_WORDS; i++) begin
      pix_mem[i] = WORD_FILL;
      out_mem[i] = WORD_FILL;
    end
    for (int i = 0; i < RES_WORDS; i++)
      res_mem[i] = RES_FILL;

    $readmemh({case_dir, "ctrl.hex"}, ctrl_mem);
    $readmemh({case_dir, "pix.hex"}, pix_mem);
    $readmemh({case_dir, "out.hex"}, out_mem);
    $readmemh({case_dir, "res.hex"}, res_mem);
  endtask

  // command list
  task automatic parse_commands();
    logic [63:0] word;
    bit   core_pending = 0;
    bit   reg_pending = 0;
    int   core_cycles = 0;
    int   core_index = 0;
    bit   core_stop = 0;
    int   reg_cycles = 0;
    int   reg_index = 0;
    int   reset_kind = 0;
    int   reset_frame = -1;
    bit   ended = 0;

    for (int i = 0; i < CTRL_WORDS && !ended; i++) begin
      word = ctrl_mem[i];
      case (word[63:60])
        4'd0: begin
          end_cycles = int'(word[59:44]);
          ended = 1;
        end

        4'd1: begin
          if (n_frames >= MAX_FRAMES)
            setup_error("too many FRAME commands");
          frames[n_frames] = '{default: 0};
          frames[n_frames].gap = int'(word[59:44]);
          frames[n_frames].lines = int'(word[43:33]);
          frames[n_frames].beats = frames[n_frames].lines * BEATS_PER_LINE;
          frames[n_frames].fault = int'(word[32:29]);
          frames[n_frames].fault_index = int'(word[28:19]) * BEATS_PER_LINE + int'(word[18:11]);
          frames[n_frames].check_px = word[1];
          frames[n_frames].check_res = word[0];
          if (frames[n_frames].lines < 1)
            setup_error($sformatf("FRAME %0d has no lines", n_frames));
          if (frames[n_frames].fault > 5)
            setup_error($sformatf("FRAME %0d has unknown fault %0d", n_frames, frames[n_frames].fault));
          if (frames[n_frames].fault == 4 &&
              (frames[n_frames].fault_index < 1 || frames[n_frames].fault_index >= frames[n_frames].beats))
            setup_error($sformatf("FRAME %0d is cut outside its beats", n_frames));
          if (frames[n_frames].fault == 5 &&
              (frames[n_frames].fault_index >= frames[n_frames].beats ||
               frames[n_frames].fault_index % BEATS_PER_LINE == BEATS_PER_LINE - 1))
            setup_error($sformatf("FRAME %0d has its early pi_eof outside its beats or on a last beat", n_frames));
          if (core_pending && frames[n_frames].fault >= 4)
            setup_error($sformatf("FRAME %0d is cut or ends early and has a core reset", n_frames));
          frames[n_frames].core_reset = core_pending;
          frames[n_frames].core_cycles = core_cycles;
          frames[n_frames].core_index = core_index;
          frames[n_frames].core_stop = core_stop;
          frames[n_frames].reg_reset = reg_pending;
          frames[n_frames].reg_cycles = reg_cycles;
          frames[n_frames].reg_index = reg_index;
          if (core_pending && core_index >= frames[n_frames].beats)
            setup_error($sformatf("core reset after the end of FRAME %0d", n_frames));
          if (reg_pending && reg_index >= frames[n_frames].beats)
            setup_error($sformatf("register reset after the end of FRAME %0d", n_frames));
          core_pending = 0;
          reg_pending = 0;
          n_frames++;
        end

        4'd2, 4'd3: begin
          if (n_ops >= MAX_OPS)
            setup_error("too many register commands");
          ops[n_ops].read = (word[63:60] == 4'd3);
          ops[n_ops].timing = int'(word[59:56]);
          ops[n_ops].delta = int'($signed(word[55:48]));
          ops[n_ops].addr = word[47:40];
          ops[n_ops].strb = ops[n_ops].read ? 4'h0 : word[35:32];
          ops[n_ops].data = word[31:0];
          ops[n_ops].prev_frame = n_frames - 1;
          ops[n_ops].next_frame = n_frames;
          ops[n_ops].reset_kind = reset_kind;
          ops[n_ops].reset_frame = reset_frame;
          if (ops[n_ops].timing > 3)
            setup_error($sformatf("command %0d has unknown timing %0d", i, ops[n_ops].timing));
          if (ops[n_ops].timing == 1 && ops[n_ops].read)
            setup_error($sformatf("command %0d: timing 1 is defined for writes only", i));
          n_ops++;
        end

        4'd4: begin
          if (core_pending)
            setup_error($sformatf("command %0d: two core resets before one FRAME", i));
          core_pending = 1;
          core_cycles = int'(word[59:44]);
          core_index = int'(word[28:19]) * BEATS_PER_LINE + int'(word[18:11]);
          core_stop = word[0];
          if (core_cycles == 0)
            setup_error($sformatf("command %0d: core reset of 0 cycles", i));
          reset_kind = 1;
          reset_frame = n_frames;
        end

        4'd5: begin
          if (reg_pending)
            setup_error($sformatf("command %0d: two register resets before one FRAME", i));
          reg_pending = 1;
          reg_cycles = int'(word[59:44]);
          reg_index = int'(word[28:19]) * BEATS_PER_LINE + int'(word[18:11]);
          if (reg_cycles == 0)
            setup_error($sformatf("command %0d: register reset of 0 cycles", i));
          reset_kind = 2;
          reset_frame = n_frames;
        end

        default:
          setup_error($sformatf("command %0d has unknown op %0d", i, word[63:60]));
      endcase
    end

    if (!ended)
      setup_error("ctrl.hex has no END command");
    if (core_pending || reg_pending)
      setup_error("a reset command is not followed by a FRAME");
    for (int i = 0; i < n_ops; i++)
      if (ops[i].timing == 1 && ops[i].next_frame >= n_frames)
        setup_error($sformatf("register command %0d with timing 1 has no FRAME after it", i));
      else if (ops[i].timing == 1 && frames[ops[i].next_frame].fault >= 4)
        setup_error($sformatf("register command %0d with timing 1 meets a cut or early-ending FRAME", i));
  endtask

  // schedule
  // every pixel and reset edge follows from the commands alone, so the whole
  // schedule is fixed before the first clock edge
  task automatic plan_schedule();
    int last_driven = -1;
    int core_free = RESET_END;
    int reset_busy = RESET_END;
    int pix_ptr = 0;
    int out_ptr = 0;
    int res_ptr = 0;

    for (int f = 0; f < n_frames; f++) begin
      frames[f].sof = max2(last_driven + 1, core_free) + frames[f].gap;
      frames[f].last_planned = beat_edge(f, frame_stop(f) - 1);
      frames[f].pix_base = pix_ptr;
      pix_ptr += frames[f].beats;
      if (frames[f].check_px) begin
        frames[f].out_base = out_ptr;
        out_ptr += frames[f].beats;
      end
      if (frames[f].check_res) begin
        frames[f].res_index = res_ptr;
        res_ptr++;
      end
      frames[f].sof_taken = 1;
      frames[f].has_result = 1;
      frames[f].last = frames[f].last_planned;

      if (frames[f].core_reset) begin
        frames[f].core_first = beat_edge(f, frames[f].core_index);
        frames[f].core_end = frames[f].core_first + frames[f].core_cycles;
        if (frames[f].core_first - 1 <= reset_busy)
          setup_error($sformatf("core reset of FRAME %0d overlaps the one before", f));
        reset_busy = frames[f].core_end;
        core_free = frames[f].core_end;
        frames[f].has_result = 0;
        frames[f].sof_taken = (frames[f].core_index > 0);
        if (frames[f].core_stop)
          frames[f].last = (frames[f].core_index > 0) ? beat_edge(f, frames[f].core_index - 1) : -1;
      end

      if (frames[f].reg_reset) begin
        frames[f].reg_drive = beat_edge(f, frames[f].reg_index);
        frames[f].reg_first = frames[f].reg_drive + frames[f].reg_drive % 2;
        frames[f].reg_end = frames[f].reg_first + 2 * frames[f].reg_cycles;
      end

      if (frames[f].last >= 0)
        last_driven = frames[f].last;
    end

    for (int f = 0; f < n_frames; f++) begin
      if (frames[f].reg_reset)
        for (int g = 0; g < f; g++)
          if (frames[g].reg_reset && frames[g].reg_end > frames[f].reg_drive - 2)
            setup_error($sformatf("register reset of FRAME %0d overlaps the one before", f));
    end

    // a frame without pi_eof ends at the next pi_sof, where its gap sequence starts
    for (int f = 0; f < n_frames; f++) begin
      frames[f].result_ref = frames[f].last;
      if (frames[f].has_result && (frames[f].fault == 1 || frames[f].fault == 4)) begin
        if (f + 1 < n_frames && frames[f + 1].sof_taken)
          frames[f].result_ref = frames[f + 1].sof;
        else
          frames[f].has_result = 0;
      end
      frames[f].settle = frames[f].last;
      if (frames[f].core_reset)
        frames[f].settle = max2(frames[f].last, frames[f].core_end);
    end

    // output windows, cut at any core reset that meets them
    for (int f = 0; f < n_frames; f++) begin
      frames[f].win_start = frames[f].sof + LATENCY;
      frames[f].win_last = frames[f].win_start + frames[f].beats - 1;
      frames[f].clean = (frames[f].fault == 0) && !frames[f].core_reset;
      for (int g = 0; g < n_frames; g++)
        if (frames[g].core_reset && frames[g].core_first >= frames[f].sof &&
            frames[g].core_first <= frames[f].win_last) begin
          frames[f].win_last = min2(frames[f].win_last, frames[g].core_first);
          frames[f].clean = 0;
        end
      if (frames[f].check_px && frames[f].win_last < frames[f].win_start + frames[f].beats - 1)
        $display("NOTE: output of FRAME %0d is cut by a core reset, %0d of %0d beats are checked",
                 f, max2(0, frames[f].win_last - frames[f].win_start + 1), frames[f].beats);
      frames[f].out_sof = -1;
      frames[f].out_eof = -1;
      frames[f].out_beats = 0;
      frames[f].res_edge = -1;
    end

    // vector sizes
    if (pix_ptr > PIX_WORDS || out_ptr > PIX_WORDS || res_ptr > RES_WORDS)
      setup_error("the FRAME commands need more vector words than the bench holds");
    if (pix_ptr < PIX_WORDS && pix_mem[pix_ptr] !== WORD_FILL)
      setup_error($sformatf("pix.hex holds more than the %0d words of the FRAME commands", pix_ptr));
    if (out_ptr < PIX_WORDS && out_mem[out_ptr] !== WORD_FILL)
      setup_error($sformatf("out.hex holds more than the %0d words of the checked frames", out_ptr));
    if (res_ptr < RES_WORDS && res_mem[res_ptr] !== RES_FILL)
      setup_error($sformatf("res.hex holds more than the %0d lines of the checked frames", res_ptr));
    if (res_ptr > 0 && res_mem[res_ptr - 1] === RES_FILL)
      setup_error($sformatf("res.hex holds fewer than the %0d lines of the checked frames", res_ptr));

    planned_end = RESET_END;
    for (int f = 0; f < n_frames; f++) begin
      planned_end = max2(planned_end, frames[f].win_last);
      planned_end = max2(planned_end, frames[f].settle + RESULT_LIMIT);
      planned_end = max2(planned_end, frames[f].result_ref + RESULT_LIMIT);
      if (frames[f].reg_reset)
        planned_end = max2(planned_end, frames[f].reg_end);
    end
    watchdog = planned_end + end_cycles + 20000;
    void'($value$plusargs("watchdog=%d", watchdog));

    verbose = $test$plusargs("verbose");
    if (verbose)
      for (int f = 0; f < n_frames; f++)
        $display("NOTE: FRAME %0d sof at cycle %0d, last beat at cycle %0d, %0d lines, fault %0d",
                 f, frames[f].sof, frames[f].last, frames[f].lines, frames[f].fault);
    plan_ready = 1;
    $display("NOTE: test %s, %0d frames, %0d register commands, %0d pixel words", test_name,
             n_frames, n_ops, pix_ptr);
  endtask

  // pixel source
  int  pixel_edge = -1;
  bit  pixel_done = 0;

  task automatic pixel_idle();
    pi_valid = 1'b0;
    pi_sof = 1'b0;
    pi_eof = 1'b0;
    pi_sol = 1'b0;
    pi_eol = 1'b0;
    pi_data = $urandom;
  endtask

  task automatic pixel_wait(int target);
    if (target < pixel_edge)
      setup_error($sformatf("pixel schedule goes back to edge %0d", target));
    while (pixel_edge < target) begin
      @(negedge clk);
      pixel_edge = cycle;
      pixel_idle();
    end
  endtask

  task automatic drive_beat(int f, int i);
    int beat = i % BEATS_PER_LINE;
    pi_valid = 1'b1;
    pi_data = pix_mem[frames[f].pix_base + i];
    pi_sof = (i == 0);
    pi_sol = (beat == 0) || (frames[f].fault == 3 && i == frames[f].fault_index);
    pi_eol = (beat == BEATS_PER_LINE - 1);
    pi_eof = (frames[f].fault == 5) ? (i == frames[f].fault_index)
                                    : (i == frames[f].beats - 1) && (frames[f].fault != 1);
  endtask

  task automatic drive_frames();
    for (int f = 0; f < n_frames; f++) begin
      int stop_at = frame_stop(f);
      if (frames[f].core_reset && frames[f].core_stop)
        stop_at = frames[f].core_index;
      for (int i = 0; i < stop_at; i++) begin
        pixel_wait(beat_edge(f, i) - 1);
        drive_beat(f, i);
      end
    end
    pixel_wait(pixel_edge + 1);
    pixel_done = 1;
  endtask

  // resets

  task automatic drive_core_resets();
    int at = -1;
    while (at < RESET_END - 1) begin
      @(negedge clk);
      at = cycle;
    end
    rst_n = 1'b1;
    for (int f = 0; f < n_frames; f++) begin
      if (!frames[f].core_reset)
        continue;
      while (at < frames[f].core_first - 1) begin
        @(negedge clk);
        at = cycle;
      end
      rst_n = 1'b0;
      while (at < frames[f].core_end - 1) begin
        @(negedge clk);
        at = cycle;
      end
      rst_n = 1'b1;
    end
  endtask

  task automatic drive_reg_resets();
    int at = -1;
    while (at < RESET_END - 1) begin
      @(negedge clk);
      at = cycle;
    end
    s_axi_aresetn = 1'b1;
    for (int f = 0; f < n_frames; f++) begin
      if (!frames[f].reg_reset)
        continue;
      while (at < frames[f].reg_drive - 1) begin
        @(negedge clk);
        at = cycle;
      end
      s_axi_aresetn = 1'b0;
      while (at < frames[f].reg_end - 2) begin
        @(negedge clk);
        at = cycle;
      end
      s_axi_aresetn = 1'b1;
    end
  endtask

  // register port master
  int axi_edge = -2;
  bit axi_done = 0;
  bit axi_late = 0;
  int landed [MAX_OPS];

  task automatic axi_step();
    do
      @(negedge clk);
    while (cycle % 2 != 0);
    axi_edge = cycle;
  endtask

  // waits for the start condition of op and returns at the aclk edge after
  // which its request is driven
  task automatic axi_wait_start(int op);
    int f;
    int target;
    int reset_end;

    axi_late = 0;
    case (ops[op].timing)
      0: begin
        f = ops[op].prev_frame;
        if (f >= 0)
          while (!(settled_count > f && (frames[f].has_result || axi_edge > frames[f].settle)))
            axi_step();
      end

      // the ready signals are registers, so the request is first seen one
      // register clock edge before the edge that must take it
      1: begin
        f = ops[op].next_frame;
        target = frames[f].last_planned + ops[op].delta;
        target = target + (target % 2 + 2) % 2;
        if (axi_edge > target - 4) begin
          axi_late = 1;
          mismatch($sformatf("WRITE 0x%02h with timing 1 for FRAME %0d cannot land at cycle %0d, the register port is busy until cycle %0d",
                             ops[op].addr, f, target, axi_edge));
        end
        while (axi_edge < target - 4)
          axi_step();
      end

      // a request that must wait for the end of a core reset is presented while
      // the reset is still applied, first seen RESET_REACH cycles into it, so
      // that early acceptance is caught
      2: begin
        f = ops[op].reset_frame;
        if (ops[op].reset_kind == 1) begin
          reset_end = frames[f].core_end;
          target = reset_end - reset_end % 2;
          if (blocked_by_core(ops[op]))
            target = min2(target, frames[f].core_first + RESET_REACH + (frames[f].core_first + RESET_REACH) % 2 - 2);
        end else if (ops[op].reset_kind == 2) begin
          target = frames[f].reg_end;
        end else begin
          target = RESET_END;
        end
        axi_late = axi_edge > target;
        if (axi_edge > target && (ops[op].reset_kind != 1 || axi_edge > reset_end))
          note($sformatf("%s 0x%02h with timing 2 is issued late, at cycle %0d instead of %0d",
                         ops[op].read ? "READ" : "WRITE", ops[op].addr, axi_edge, target));
        while (axi_edge < target)
          axi_step();
      end

      default: ;
    endcase

    while (mon_aresetn !== 1'b1)
      axi_step();
  endtask

  // edge at which a request first seen at edge seen must be accepted, or -1
  // where a core reset near it leaves the edge open
  function automatic int expected_landing(int op, int seen);
    if (ops[op].timing == 1 && axi_late)
      return -1;
    if (blocked_by_core(ops[op]) && (core_reset_near(seen) || core_reset_near(seen + 2)))
      return -1;
    return seen + 2;
  endfunction

  task automatic axi_write(int op);
    bit aw_done = 0;
    bit w_done = 0;
    int hs_edge = -1;
    int waited = 0;
    int expected = expected_landing(op, axi_edge + 2);
    bit disturbed = 0;

    s_axi_awaddr = ops[op].addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = ops[op].data;
    s_axi_wstrb = ops[op].strb;
    s_axi_wvalid = 1'b1;

    forever begin
      axi_step();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        mismatch($sformatf("WRITE 0x%02h: no handshake or response within %0d register cycles",
                           ops[op].addr, AXI_TIMEOUT));
        finish_run();
      end

      if (mon_aresetn !== 1'b1) begin
        disturbed = 1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (aw_done && w_done) begin
          note($sformatf("WRITE 0x%02h: response abandoned at a register reset", ops[op].addr));
          break;
        end
        aw_done = 0;
        w_done = 0;
        while (mon_aresetn !== 1'b1)
          axi_step();
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        continue;
      end

      if (aw_done && w_done) begin
        if (mon_b_edge == axi_edge) begin
          if (mon_b_resp !== 2'b00)
            mismatch($sformatf("WRITE 0x%02h: bresp %b, expected OKAY", ops[op].addr, mon_b_resp));
          break;
        end
      end else begin
        if (!aw_done && mon_aw_edge == axi_edge) begin
          aw_done = 1;
          hs_edge = axi_edge;
          s_axi_awvalid = 1'b0;
        end
        if (!w_done && mon_w_edge == axi_edge) begin
          w_done = 1;
          hs_edge = axi_edge;
          s_axi_wvalid = 1'b0;
        end
      end
    end

    landed[op] = hs_edge;
    if (verbose)
      note($sformatf("WRITE 0x%02h data %08h strobe %b accepted at cycle %0d", ops[op].addr,
                     ops[op].data, ops[op].strb, hs_edge));
    if (expected >= 0 && !disturbed && hs_edge != expected)
      mismatch($sformatf("WRITE 0x%02h with timing %0d: accepted at cycle %0d, expected at cycle %0d",
                         ops[op].addr, ops[op].timing, hs_edge, expected));
  endtask

  task automatic axi_read(int op);
    bit ar_done = 0;
    int hs_edge = -1;
    int waited = 0;
    int expected = expected_landing(op, axi_edge + 2);
    bit disturbed = 0;

    s_axi_araddr = ops[op].addr;
    s_axi_arvalid = 1'b1;

    forever begin
      axi_step();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        mismatch($sformatf("READ 0x%02h: no handshake or response within %0d register cycles",
                           ops[op].addr, AXI_TIMEOUT));
        finish_run();
      end

      if (mon_aresetn !== 1'b1) begin
        disturbed = 1;
        s_axi_arvalid = 1'b0;
        if (ar_done) begin
          note($sformatf("READ 0x%02h: response abandoned at a register reset", ops[op].addr));
          break;
        end
        while (mon_aresetn !== 1'b1)
          axi_step();
        s_axi_arvalid = 1'b1;
        continue;
      end

      if (ar_done) begin
        if (mon_r_edge == axi_edge) begin
          reads_checked++;
          if (mon_r_data !== ops[op].data || mon_r_resp !== 2'b00)
            mismatch($sformatf("READ 0x%02h accepted at cycle %0d: expected %08h OKAY, got %08h resp %b",
                               ops[op].addr, hs_edge, ops[op].data, mon_r_data, mon_r_resp));
          break;
        end
      end else if (mon_ar_edge == axi_edge) begin
        ar_done = 1;
        hs_edge = axi_edge;
        s_axi_arvalid = 1'b0;
      end
    end

    landed[op] = hs_edge;
    if (verbose)
      note($sformatf("READ 0x%02h accepted at cycle %0d", ops[op].addr, hs_edge));
    if (expected >= 0 && !disturbed && hs_edge != expected)
      mismatch($sformatf("READ 0x%02h with timing %0d: accepted at cycle %0d, expected at cycle %0d",
                         ops[op].addr, ops[op].timing, hs_edge, expected));
  endtask

  // a timing 3 command goes with the one before it, and a read and a write
  // both due at the end of one reset go together on their own channels
  function automatic bit paired(int op);
    if (ops[op + 1].read == ops[op].read)
      return 0;
    if (ops[op + 1].timing == 3)
      return 1;
    return ops[op].timing == 2 && ops[op + 1].timing == 2 &&
           ops[op].reset_kind == ops[op + 1].reset_kind && ops[op].reset_frame == ops[op + 1].reset_frame;
  endfunction

  // the read and the write channel each have a process of their own, so that
  // a read and a write can be in flight together without a fork/join. The
  // sign-off build (--output-split-cfuncs) cuts a long process into pieces and
  // can leave a fork's synchronisation variable in another piece than the
  // fork, which then does not compile. run_axi hands an op to a channel by
  // setting its request, and the channel sets it back to -1 when the op is done
  int axi_read_req = -1;
  int axi_write_req = -1;

  initial
    forever begin
      wait (axi_read_req >= 0);
      axi_read(axi_read_req);
      axi_read_req = -1;
    end

  initial
    forever begin
      wait (axi_write_req >= 0);
      axi_write(axi_write_req);
      axi_write_req = -1;
    end

  task automatic axi_issue(int op);
    if (ops[op].read)
      axi_read_req = op;
    else
      axi_write_req = op;
  endtask

  task automatic run_axi();
    int op = 0;
    while (op < n_ops) begin
      if (op + 1 < n_ops && paired(op)) begin
        axi_wait_start(op);
        axi_issue(op);
        axi_issue(op + 1);
        wait (axi_read_req < 0 && axi_write_req < 0);
        if (ops[op + 1].timing == 3 && landed[op] >= 0 && landed[op + 1] >= 0 && landed[op] != landed[op + 1])
          mismatch($sformatf("READ and WRITE of 0x%02h issued together were accepted at cycles %0d and %0d",
                             ops[op].addr, landed[op], landed[op + 1]));
        op += 2;
      end else begin
        axi_wait_start(op);
        axi_issue(op);
        wait (axi_read_req < 0 && axi_write_req < 0);
        op += 1;
      end
    end
    axi_done = 1;
  endtask

  // monitor
  int both_reset_edges = 0;
  bit judging = 0;
  bit in_core_reset = 0;
  int core_first_seen = 0;
  bit quiet = 0;
  int quiet_end = -1;
  bit res_zero = 0;
  int res_next = 0;
  int win = 0;
  int observed = -1;
  int sof_frame = -1;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic        mon_aresetn = 1'b0;
  bit          port_reset_prev = 0;
  bit          core_reset_prev = 0;
  int          mon_aw_edge = -1;
  int          mon_w_edge = -1;
  int          mon_ar_edge = -1;
  int          mon_b_edge = -1;
  int          mon_r_edge = -1;
  logic [1:0]  mon_b_resp;
  logic [1:0]  mon_r_resp;
  logic [31:0] mon_r_data;

  task automatic check_result(int f);
    logic [83:0] line = res_mem[frames[f].res_index];
    logic [3:0]  mask = line[83:80];
    string       text = "";

    if (mask[0] && (res_angle !== line[17:2] || res_off_h !== line[29:18] || res_off_v !== line[41:30]))
      text = {text, $sformatf(" angle %0d off_h %0d off_v %0d, got %0d %0d %0d;",
                              $signed(line[17:2]), line[29:18], line[41:30],
                              $signed(res_angle), res_off_h, res_off_v)};
    if (mask[1] && res_score !== line[59:42])
      text = {text, $sformatf(" score %0d, got %0d;", line[59:42], res_score)};
    if (mask[2] && res_frame !== line[75:60])
      text = {text, $sformatf(" frame %0d, got %0d;", line[75:60], res_frame)};
    if (mask[3] && res_flags !== line[79:76])
      text = {text, $sformatf(" flags %b, got %b;", line[79:76], res_flags)};
    results_checked++;
    if (text != "")
      mismatch($sformatf("result of FRAME %0d expected%s", f, text));
  endtask

  task automatic check_beat(int f, int c);
    int          i = c - frames[f].win_start;
    int          beat = i % BEATS_PER_LINE;
    logic [4:0]  want;
    logic [4:0]  got;
    logic [31:0] data = out_mem[frames[f].out_base + i];

    want = {1'b1, i == 0, i == frames[f].beats - 1, beat == 0, beat == BEATS_PER_LINE - 1};
    got = {po_valid, po_sof, po_eof, po_sol, po_eol};
    beats_checked++;
    if (got !== want || po_data !== data)
      mismatch($sformatf("FRAME %0d line %0d beat %0d: expected valid/sof/eof/sol/eol %b data %08h, got %b data %08h",
                         f, i / BEATS_PER_LINE, beat, want, data, got, po_data));
  endtask

  always @(posedge clk) begin
    int c;
    c = cycle;

    if (plan_ready) begin
      if (c >= watchdog) begin
        mismatch($sformatf("watchdog: run not finished by cycle %0d", watchdog));
        finish_run();
      end

      // a netlist starts from arbitrary flip-flop values, so no output is judged
      // before both resets have been sampled low at RESET_REACH edges
      if (!judging) begin
        judging = both_reset_edges >= RESET_REACH;
        if (rst_n === 1'b0 && s_axi_aresetn === 1'b0)
          both_reset_edges++;
        if (!judging && c >= RESET_END)
          setup_error($sformatf("resets not held together for %0d edges before cycle %0d", RESET_REACH, RESET_END));
      end

      // unknown values
      if (judging) begin
        if ($isunknown(po_valid))
          mismatch("po_valid is unknown");
        if ($isunknown(res_valid))
          mismatch("res_valid is unknown");
        if (c % 2 == 0 && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          mismatch($sformatf("register port handshake outputs unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                             s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end

      // core reset
      if (rst_n !== 1'b1) begin
        if (!in_core_reset) begin
          in_core_reset = 1;
          core_first_seen = c;
          quiet = 1;
          quiet_end = -1;
          observed = -1;
        end
      end else begin
        in_core_reset = 0;
      end

      if (quiet && quiet_end < 0 && rst_n === 1'b1 && pi_valid && pi_sof)
        quiet_end = c + LATENCY;
      if (quiet && quiet_end >= 0 && c >= quiet_end)
        quiet = 0;
      if (judging && quiet && c >= core_first_seen + RESET_REACH) begin
        if (po_valid !== 1'b0)
          mismatch($sformatf("po_valid high after the core reset first sampled at cycle %0d, before a new frame is due",
                             core_first_seen));
        if (res_valid !== 1'b0)
          mismatch($sformatf("res_valid high after the core reset first sampled at cycle %0d", core_first_seen));
      end

      // results lost to a core reset
      if (c == core_first_seen + RESET_REACH) begin
        res_zero = 1;
        while (res_next < n_frames &&
               (!frames[res_next].has_result || frames[res_next].last < core_first_seen)) begin
          if (frames[res_next].has_result && frames[res_next].res_edge < 0) begin
            note($sformatf("result of FRAME %0d is lost to the core reset", res_next));
          end
          res_next++;
        end
      end

      if (judging && res_zero && c >= core_first_seen + RESET_REACH) begin
        if (res_valid === 1'b1)
          res_zero = 0;
        else if ({res_angle, res_off_h, res_off_v, res_score, res_frame, res_flags} !== '0)
          mismatch("res_* not 0 after a core reset and before the first res_valid");
      end

      // results
      while (res_next < n_frames && !frames[res_next].has_result)
        res_next++;
      if (judging && res_valid === 1'b1) begin
        if (res_next < n_frames && frames[res_next].last < c) begin
          frames[res_next].res_edge = c;
          if (verbose)
            note($sformatf("res_valid of FRAME %0d", res_next));
          if (frames[res_next].check_res)
            check_result(res_next);
          res_next++;
        end else begin
          mismatch("res_valid with no frame awaiting its result");
        end
      end
      if (judging && res_next < n_frames && frames[res_next].has_result &&
          c >= frames[res_next].result_ref + RESULT_LIMIT) begin
        mismatch($sformatf("no res_valid for FRAME %0d within %0d cycles of cycle %0d",
                           res_next, RESULT_LIMIT, frames[res_next].result_ref));
        res_next++;
      end

      // output beats
      while (win < n_frames && (!frames[win].check_px || c > frames[win].win_last))
        win++;
      if (judging && win < n_frames && c >= frames[win].win_start)
        check_beat(win, c);

      // output timing for the figures
      while (sof_frame + 1 < n_frames && frames[sof_frame + 1].sof < c)
        sof_frame++;
      if (judging && po_valid === 1'b1 && !in_core_reset) begin
        if (po_sof === 1'b1 && sof_frame >= 0 && frames[sof_frame].sof_taken &&
            frames[sof_frame].out_sof < 0) begin
          observed = sof_frame;
          frames[observed].out_sof = c;
        end
        if (observed >= 0) begin
          frames[observed].out_beats++;
          if (po_eof === 1'b1) begin
            frames[observed].out_eof = c;
            observed = -1;
          end
        end
      end

      // register port, at every s_axi_aclk edge
      // the ready signals are registers, so a ready seen at this edge has been
      // high since the edge before and must be low if a reset was sampled there
      if (c % 2 == 0) begin
        mon_aresetn = s_axi_aresetn;
        if (judging && port_reset_prev && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
          mismatch($sformatf("ready high during a register reset: awready %b wready %b arready %b",
                             s_axi_awready, s_axi_wready, s_axi_arready));
        if (s_axi_aresetn !== 1'b1) begin
          aw_count = 0;
          w_count = 0;
          b_count = 0;
          ar_count = 0;
          r_count = 0;
        end else if (judging) begin
          if ((in_core_reset || core_reset_prev) && c >= core_first_seen + RESET_REACH) begin
            if (s_axi_arvalid && s_axi_arready === 1'b1 && core_held(s_axi_araddr))
              mismatch($sformatf("read of core-held register 0x%02h accepted during a core reset",
                                 s_axi_araddr));
            if (s_axi_awvalid && s_axi_awready === 1'b1 && is_cmd(s_axi_awaddr))
              mismatch("write of CMD accepted during a core reset");
          end
          if (s_axi_awready !== s_axi_wready)
            mismatch($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
          if (s_axi_bvalid === 1'b1 && min2(aw_count, w_count) <= b_count)
            mismatch("bvalid with no write accepted");
          if (s_axi_rvalid === 1'b1 && ar_count <= r_count)
            mismatch("rvalid with no read accepted");
          if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
            b_count++;
            mon_b_edge = c;
            mon_b_resp = s_axi_bresp;
          end
          if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
            r_count++;
            mon_r_edge = c;
            mon_r_resp = s_axi_rresp;
            mon_r_data = s_axi_rdata;
          end
          if (s_axi_awvalid && s_axi_awready === 1'b1) begin
            aw_count++;
            mon_aw_edge = c;
          end
          if (s_axi_wvalid && s_axi_wready === 1'b1) begin
            w_count++;
            mon_w_edge = c;
          end
          if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            ar_count++;
            mon_ar_edge = c;
          end
        end
        port_reset_prev = (s_axi_aresetn !== 1'b1);
        core_reset_prev = in_core_reset;
      end

      settled_count = res_next;
    end
  end

  // figures and verdict
  task automatic finish_run();
    int  px_rate = -1;
    int  latency = -1;
    int  update = -1;
    bit  checked_any = 0;

    if (finished)
      return;
    finished = 1;
    for (int f = 0; f < n_frames; f++)
      if (frames[f].check_px && frames[f].out_sof >= 0 && frames[f].out_eof >= 0)
        checked_any = 1;
    for (int f = 0; f < n_frames; f++) begin
      if (frames[f].out_sof < 0 || (checked_any ? !frames[f].check_px : !frames[f].clean))
        continue;
      latency = max2(latency, frames[f].out_sof - frames[f].sof);
      if (frames[f].out_eof < 0)
        continue;
      if (px_rate < 0 || frames[f].out_beats * 4000 / (frames[f].out_eof - frames[f].out_sof + 1) < px_rate)
        px_rate = frames[f].out_beats * 4000 / (frames[f].out_eof - frames[f].out_sof + 1);
    end
    for (int f = 0; f < n_frames; f++)
      if (frames[f].res_edge >= 0)
        update = max2(update, frames[f].res_edge - frames[f].result_ref);

    $display("checked %0d output beats, %0d results, %0d reads", beats_checked, results_checked,
             reads_checked);
    if (n_frames > 0) begin
      if (px_rate >= 0)
        $display("FIGURE px_per_kcycle %0d", px_rate);
      else
        $display("NOTE: no complete output frame seen, px_per_kcycle not measured");
      if (latency >= 0)
        $display("FIGURE latency_cycles %0d", latency);
      else
        $display("NOTE: no output frame start seen, latency_cycles not measured");
      if (update >= 0)
        $display("FIGURE update_cycles %0d", update);
      else
        $display("NOTE: no result seen, update_cycles not measured");
    end
    if (errors > 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // run
  // the drivers wait for the schedule, then run side by side; the run process
  // waits for all of them to be done. They are separate processes rather than
  // branches of a fork/join in the run process (see the register port master)
  bit drive_go = 0;
  bit core_resets_done = 0;
  bit reg_resets_done = 0;

  initial begin
    wait (drive_go);
    drive_frames();
  end

  initial begin
    wait (drive_go);
    drive_core_resets();
    core_resets_done = 1;
  end

  initial begin
    wait (drive_go);
    drive_reg_resets();
    reg_resets_done = 1;
  end

  initial begin
    wait (drive_go);
    run_axi();
  end

  initial begin
    int stop_edge;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    pi_valid = 1'b0;
    pi_sof = 1'b0;
    pi_eof = 1'b0;
    pi_sol = 1'b0;
    pi_eol = 1'b0;
    pi_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    load_case();
    parse_commands();
    plan_schedule();

    // the pixel source, the two reset drivers and the register port master
    // run as processes of their own from here on (see above)
    drive_go = 1;
    wait (pixel_done && core_resets_done && reg_resets_done && axi_done);

    // results and outputs still due run past END
    stop_edge = max2(cycle + end_cycles, planned_end + 1);
    while (cycle < stop_edge)
      @(negedge clk);
    @(negedge clk);
    finish_run();
  end

endmodule
