// Langur-BEV top-level testbench

`timescale 1ns/1ps

module langur_bev_tb;

    // Register map
    localparam logic [9:0] ADDR_ID          = 10'h000;
    localparam logic [9:0] ADDR_CONTROL     = 10'h001;
    localparam logic [9:0] ADDR_COMMAND     = 10'h002;
    localparam logic [9:0] ADDR_STATUS      = 10'h003;
    localparam logic [9:0] ADDR_MBIST_FAIL  = 10'h004;
    localparam logic [9:0] ADDR_FRAME_CYCLES = 10'h005;
    localparam logic [9:0] ADDR_POSE_COS    = 10'h008;
    localparam logic [9:0] ADDR_POSE_SIN    = 10'h009;
    localparam logic [9:0] ADDR_POSE_TX     = 10'h00A;
    localparam logic [9:0] ADDR_POSE_TY     = 10'h00B;
    localparam logic [9:0] ADDR_WEIGHT_ADDR = 10'h010;
    localparam logic [9:0] ADDR_WEIGHT_DATA = 10'h011;

    // Register values
    localparam logic [31:0] ID_VALUE      = 32'h4C42_5631;
    localparam logic [31:0] CONTROL_RESET = 32'h0000_C00F;
    localparam logic [31:0] COS_RESET     = 32'h0000_4000;
    localparam logic [31:0] COMMAND_START = 32'h0000_0001;
    localparam logic [31:0] COMMAND_MBIST = 32'h0000_0002;
    localparam logic [31:0] COUNT_LIMIT   = 32'h03FF_FFFF;

    // STATUS fields
    localparam int BUSY       = 0;
    localparam int MBIST_BUSY = 1;
    localparam int MBIST_DONE = 2;
    localparam int PENDING    = 3;
    localparam logic [31:0] FRAMING_FEAT   = 32'h0000_0100;
    localparam logic [31:0] FRAMING_HPREV  = 32'h0000_0200;
    localparam logic [31:0] STATUS_CHECKED = 32'hFFFF_FFFB;

    // Sizes
    localparam int COLUMNS         = 192;
    localparam int STRIPE_COLUMNS  = 48;
    localparam int MAX_ROWS        = 16;
    localparam int MAX_FRAME_BEATS = COLUMNS * MAX_ROWS;
    localparam int QUEUE_BEATS     = 8192;
    localparam int MAX_SETUP       = 4096;
    localparam int MAX_CASE_FRAMES = 8;
    localparam int MAX_RUN_FRAMES  = 128;
    localparam int FEAT            = 0;
    localparam int HPREV           = 1;
    localparam int SINK            = 2;
    localparam int DATA            = 3;

    // Timing
    localparam real RESET_NS         = 32.0;
    localparam real REG_HALF_NS      = 2.0;
    localparam real EDGE_GUARD_NS    = 0.1;
    localparam int  SYNC_EDGES       = 2;
    localparam int  ACCESS_CYCLES    = 3;
    localparam int  RELEASE_CYCLES   = 4;
    localparam int  SWEEP_POSITIONS  = 24;
    localparam int  STEADY_CYCLES    = 50000;
    localparam longint WATCHDOG_CYCLES = 60000;

    // Count read window
    localparam int  COUNT_OFFSET     = 9;
    localparam int  COUNT_OLD_EDGE   = 5;
    localparam int  COUNT_NEW_EDGE   = 7;
    localparam int  COUNT_FREE_CYCLES = 8;
    localparam int  COUNT_CLEAR_EDGES = 5;
    localparam int  WINDOW_READS     = 10;

    // STATUS order sweep, with read offsets in ns from the end of the running frame or BIST run
    localparam int  ORDER_STEPS      = 34;
    localparam int  ORDER_READS      = 6;
    localparam real ORDER_FIRST_NS   = -16.0;
    localparam real ORDER_LOW_NS     = 0.0;
    localparam real ORDER_HIGH_NS    = 64.0;
    localparam real BIST_FIRST_NS    = -64.0;
    localparam real BIST_LOW_NS      = -48.0;
    localparam real BIST_HIGH_NS     = 16.0;
    localparam logic [3:0]  ORDER_STRIPES = 4'b1111;
    localparam logic [31:0] STATUS_RUNNING = 32'h0000_000B;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         feat_tvalid = 1'b0;
    wire          feat_tready;
    logic [127:0] feat_tdata = '0;
    logic         feat_tlast = 1'b0;
    logic         feat_tuser = 1'b0;
    logic         hprev_tvalid = 1'b0;
    wire          hprev_tready;
    logic [127:0] hprev_tdata = '0;
    logic         hprev_tlast = 1'b0;
    logic         hprev_tuser = 1'b0;
    wire          hnew_tvalid;
    logic         hnew_tready = 1'b0;
    wire  [127:0] hnew_tdata;
    wire          hnew_tlast;
    wire  [8:0]   hnew_tuser;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [9:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [8:0]   scan_in = '0;
    wire  [8:0]   scan_out;

    langur_bev dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .feat_tvalid (feat_tvalid),
        .feat_tready (feat_tready),
        .feat_tdata  (feat_tdata),
        .feat_tlast  (feat_tlast),
        .feat_tuser  (feat_tuser),
        .hprev_tvalid(hprev_tvalid),
        .hprev_tready(hprev_tready),
        .hprev_tdata (hprev_tdata),
        .hprev_tlast (hprev_tlast),
        .hprev_tuser (hprev_tuser),
        .hnew_tvalid (hnew_tvalid),
        .hnew_tready (hnew_tready),
        .hnew_tdata  (hnew_tdata),
        .hnew_tlast  (hnew_tlast),
        .hnew_tuser  (hnew_tuser),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run settings and scoreboard
    string   test_name = "workload";
    string   phase_name = "reset";
    int      seed = 1;
    int      errors = 0;
    int      mismatches = 0;
    longint  beats_checked = 0;
    longint  progress_cycle = 0;
    bit      bench_live = 1'b0;
    real     time_limit_ns = 4.0e6;

    // Clock state
    bit      clocks_running = 1'b0;
    real     clk_period_ns = 0.943;
    real     clk_high_ns = 0.471;
    realtime clk_posedge_time = 0.0;
    longint  clk_cycle = 0;
    realtime reg_posedge_time = 0.0;
    longint  reg_cycle = 0;

    // Reset state
    int      clk_edges_in_reset = 0;
    int      clk_edges_since_release = 0;
    int      reg_edges_in_reset = 0;
    int      reg_edges_since_release = 0;
    realtime reset_start_time = 0.0;
    realtime reset_release_time = 0.0;

    // Input streams
    logic [129:0] source_queue [2][QUEUE_BEATS];
    int      source_queued [2] = '{0, 0};
    int      source_taken [2] = '{0, 0};
    int      source_limit [2] = '{0, 0};
    bit      source_valid [2] = '{1'b0, 1'b0};
    bit      source_transfer [2] = '{1'b0, 1'b0};
    bit      source_flush [2] = '{1'b0, 1'b0};
    int      source_stall_percent [2] = '{0, 0};
    int      source_pause_beat [2] = '{-1, -1};
    int      source_pause_length [2] = '{0, 0};
    int      source_pause_left [2] = '{0, 0};
    logic [31:0] random_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

    // Output stream
    logic [138:0] expect_queue [QUEUE_BEATS];
    int      expect_frame [QUEUE_BEATS];
    int      sink_expected = 0;
    int      sink_received = 0;
    int      sink_discarded = 0;
    bit      sink_discard = 1'b0;
    int      sink_stall_percent = 0;
    int      sink_pause_beat = -1;
    int      sink_pause_length = 0;
    int      sink_pause_left = 0;
    bit      sink_block = 1'b0;
    int      sink_hold_beat = -1;
    bit      hnew_pending = 1'b0;
    logic [137:0] hnew_held = '0;
    logic [127:0] capture [MAX_FRAME_BEATS];
    int      capture_base = 0;

    // Frames of this run
    int      frame_count = 0;
    string   frame_title [MAX_RUN_FRAMES];
    int      frame_first_beat [MAX_RUN_FRAMES];
    int      frame_beats [MAX_RUN_FRAMES];
    int      frame_input_end [MAX_RUN_FRAMES];
    realtime frame_first_time [MAX_RUN_FRAMES];
    realtime frame_last_time [MAX_RUN_FRAMES];

    // Frame cycle counts, with S and E in clk edges and the reg_clk edge at E + 2
    int      timer_frames [$];
    longint  frame_start_edge [MAX_RUN_FRAMES];
    longint  frame_end_edge [MAX_RUN_FRAMES];
    longint  frame_count_base [MAX_RUN_FRAMES];
    logic [31:0] frame_cycles [MAX_RUN_FRAMES];
    bit      frame_count_free [MAX_RUN_FRAMES];
    bit      frame_count_read [MAX_RUN_FRAMES];
    int      frames_counted = 0;
    int      count_reads = 0;

    // Read values of FRAME_CYCLES over reg_clk edges, one entry for each frame end or reset
    longint  count_event_first [$];
    longint  count_event_sure [$];
    logic [31:0] count_event_value [$];
    bit      count_event_free [$];
    logic [31:0] count_event_other [$];
    int      count_event_frame [$];
    int      count_pending_frame = -1;
    int      count_end_frame = -1;
    realtime count_end_time = -1.0e9;
    bit      count_shown = 1'b0;
    longint  count_clear_edge = 0;
    realtime port_reset_fall_time = -1.0e9;
    realtime port_reset_rise_time = -1.0e9;
    bit      port_reset_low = 1'b0;
    longint  count_read_edges [$];

    // STATUS reads, and BUSY since the last reset
    bit      busy_seen = 1'b0;
    bit      busy_fell = 1'b0;
    logic [31:0] status_reads [$];
    realtime status_read_times [$];

    // STATUS order sweep
    int      read_data_cycles = 0;
    real     read_spacing_ns = 0.0;
    real     end_offsets [$];
    real     bist_offsets [$];

    // Register port master
    logic [42:0] register_queue [$];
    bit      register_busy = 1'b0;
    bit      register_transfer = 1'b0;
    logic [31:0] register_data = '0;
    longint  register_done = 0;
    realtime register_done_time = 0.0;

    // Current case
    string   case_name = "";
    int      case_frames = 0;
    int      case_rows [MAX_CASE_FRAMES];
    logic [43:0] setup_list [MAX_SETUP];
    int      setup_count = 0;
    int      weight_first = 0;
    int      weight_words = 0;
    int      mac_lanes = 0;
    logic [43:0] frame_register_list [64];
    logic [127:0] file_beats [MAX_FRAME_BEATS];
    logic [127:0] previous_hnew [MAX_FRAME_BEATS];
    int      previous_hnew_beats = 0;
    logic [31:0] loaded_weights [MAX_SETUP];
    int      loaded_weight_writes = 0;
    bit      weights_loaded = 1'b0;

    // Reporting

    function automatic void fail(string text);
        errors++;
        if (errors <= 30) begin
            $display("ERROR at %0.3f ns in %s: %s", $realtime, phase_name, text);
        end else if (errors == 31) begin
            $display("ERROR further messages suppressed");
        end
    endfunction

    function automatic void note_progress();
        progress_cycle = clk_cycle;
    endfunction

    task automatic enter_phase(string name);
        phase_name = name;
        note_progress();
        $display("[%0.1f ns] %s: %s", $realtime, test_name, name);
    endtask

    task automatic finish_run();
        for (int frame = 0; frame < frame_count; frame++) begin
            if (frame_end_edge[frame] >= 0 && !frame_count_free[frame] && !frame_count_read[frame]) begin
                fail($sformatf("FRAME_CYCLES of %s was never read back", frame_title[frame]));
            end
        end
        $display("%s: %0d frames counted, %0d FRAME_CYCLES reads checked", test_name, frames_counted, count_reads);
        $display("%s: %0d hnew beats checked, %0d mismatches, %0d errors", test_name, beats_checked, mismatches, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, %0d mismatches", errors, mismatches);
        end
        $finish;
    endtask

    function automatic string stream_name(int stream);
        return (stream == FEAT) ? "feat" : "hprev";
    endfunction

    // xorshift, so that runs repeat on any simulator
    function automatic logic [31:0] next_random(int stream);
        logic [31:0] value;
        value = random_state[stream];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state[stream] = value;
        return value;
    endfunction

    function automatic logic [127:0] random_beat();
        return {next_random(DATA), next_random(DATA), next_random(DATA), next_random(DATA)};
    endfunction

    // Clocks

    // Drive the inputs on the falling edge, then sample the outputs for the next rising edge.
    // Every output leaves a register or the synchronized reset mask, so it holds from the falling edge
    // to the rising edge; sampling there instead of just before the rising edge saves a time slot a cycle.
    initial begin
        wait (clocks_running);
        forever begin
            #(clk_period_ns - clk_high_ns);
            clk = 1'b1;
            clk_cycle++;
            clk_posedge_time = $realtime;
            count_clk_reset_edges();
            note_count_base();
            #(clk_high_ns);
            clk = 1'b0;
            drive_streams();
            sample_streams();
            check_watchdog();
        end
    end

    // Generate reg_clk at 4.0 ns
    initial begin
        wait (clocks_running);
        forever begin
            #(REG_HALF_NS);
            reg_clk = 1'b1;
            reg_cycle++;
            reg_posedge_time = $realtime;
            count_reg_reset_edges();
            #(REG_HALF_NS);
            reg_clk = 1'b0;
            drive_register_port();
            sample_register_port();
        end
    end

    task automatic wait_clk(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_reg(int cycles);
        repeat (cycles) @(posedge reg_clk);
    endtask

    task automatic check_watchdog();
        if (clk_cycle - progress_cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: no progress for %0d clk cycles", WATCHDOG_CYCLES));
            finish_run();
        end
        if ($realtime > time_limit_ns) begin
            fail($sformatf("run still going at %0.0f ns", time_limit_ns));
            finish_run();
        end
    endtask

    // Reset checks

    function automatic void count_clk_reset_edges();
        if (!rst_n) begin
            clk_edges_in_reset++;
            clk_edges_since_release = 0;
        end else begin
            clk_edges_in_reset = 0;
            if (clk_edges_since_release < 1000) begin
                clk_edges_since_release++;
            end
        end
    endfunction

    function automatic void count_reg_reset_edges();
        if (!rst_n || !reg_rst_n) begin
            reg_edges_in_reset++;
            reg_edges_since_release = 0;
        end else begin
            reg_edges_in_reset = 0;
            if (reg_edges_since_release < 1000) begin
                reg_edges_since_release++;
            end
        end
    endfunction

    // Check that no stream handshake can complete while the core logic is in reset
    function automatic void check_stream_ports_in_reset();
        bit in_reset;
        in_reset = (!rst_n && clk_edges_in_reset >= SYNC_EDGES) || (rst_n && clk_edges_since_release < SYNC_EDGES);
        if (in_reset) begin
            if (feat_tready !== 1'b0) begin
                fail("feat_tready is not 0 while the core is in reset");
            end
            if (hprev_tready !== 1'b0) begin
                fail("hprev_tready is not 0 while the core is in reset");
            end
            if (hnew_tvalid !== 1'b0) begin
                fail("hnew_tvalid is not 0 while the core is in reset");
            end
        end
    endfunction

    // Check that the input ports stay closed and hnew stays quiet while no started frame needs them
    function automatic void check_ports_between_frames();
        if (source_taken[FEAT] >= source_limit[FEAT] && feat_tready !== 1'b0) begin
            fail("feat_tready is not 0 with no frame beats due");
        end
        if (source_taken[HPREV] >= source_limit[HPREV] && hprev_tready !== 1'b0) begin
            fail("hprev_tready is not 0 with no frame beats due");
        end
        if (sink_received >= sink_expected && !sink_discard && hnew_tvalid !== 1'b0) begin
            fail("hnew_tvalid is not 0 with no frame output due");
        end
    endfunction

    // Check that no access can complete while the register port is in reset
    function automatic void check_register_port_in_reset();
        bit in_reset;
        in_reset = ((!rst_n || !reg_rst_n) && reg_edges_in_reset >= SYNC_EDGES) || (rst_n && reg_rst_n && reg_edges_since_release < SYNC_EDGES);
        if (in_reset && reg_ack !== 1'b0) begin
            fail("reg_ack is not 0 while the register port is in reset");
        end
    endfunction

    function automatic bit near_clock_edge(realtime time_ns);
        real clk_phase;
        real reg_phase;
        clk_phase = (time_ns - clk_posedge_time) - clk_period_ns * $floor((time_ns - clk_posedge_time) / clk_period_ns);
        reg_phase = (time_ns - REG_HALF_NS) - 2.0 * REG_HALF_NS * $floor((time_ns - REG_HALF_NS) / (2.0 * REG_HALF_NS));
        return clk_phase < EDGE_GUARD_NS || clk_phase > clk_period_ns - EDGE_GUARD_NS
            || reg_phase < EDGE_GUARD_NS || reg_phase > 2.0 * REG_HALF_NS - EDGE_GUARD_NS;
    endfunction

    // Keep both edges of the pulse clear of every rising clock edge, so the bench's edge counts hold
    task automatic assert_resets(bit core, bit port);
        while (near_clock_edge($realtime) || near_clock_edge($realtime + RESET_NS)) begin
            #(0.05);
        end
        if (core) begin
            rst_n = 1'b0;
            weights_loaded = 1'b0;
        end
        if (port) begin
            reg_rst_n = 1'b0;
        end
        reset_start_time = $realtime;
        note_count_reset(core, port);
    endtask

    task automatic release_resets();
        #(reset_start_time + RESET_NS - $realtime);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        reset_release_time = $realtime;
        if (port_reset_low) begin
            port_reset_low = 1'b0;
            port_reset_rise_time = $realtime;
        end
    endtask

    // Pulse a reset at its minimum length with a read held across the release
    task automatic reset_with_access(bit core, bit port, bit flush, logic [9:0] address = ADDR_ID,
                                     logic [31:0] expected = ID_VALUE);
        longint done_before;
        logic [31:0] value;
        assert_resets(core, port);
        #(RESET_NS - 3.0 * REG_HALF_NS);
        if (flush) begin
            source_flush[FEAT] = 1'b1;
            source_flush[HPREV] = 1'b1;
        end
        register_queue.push_back({1'b0, address, 32'h0});
        release_resets();
        done_before = register_done;
        while (register_done == done_before) begin
            @(posedge reg_clk);
        end
        if (register_done_time - reset_release_time > (RELEASE_CYCLES + ACCESS_CYCLES + 1) * 2.0 * REG_HALF_NS) begin
            fail($sformatf("first access completed %0.1f ns after the reset ended", register_done_time - reset_release_time));
        end
        register_drain();
        if (register_data !== expected) begin
            fail($sformatf("address %h reads %h right after the reset, expected %h", address, register_data, expected));
        end
        expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the reset");
        register_read(ADDR_STATUS, value);
        if (core && value[BUSY]) begin
            fail("STATUS.BUSY is 1 after rst_n with no START written");
        end
    endtask

    // Reset in the middle of a frame, dropping what the frame still had to send
    task automatic kill_frame(bit core, bit port, logic [9:0] address = ADDR_ID, logic [31:0] expected = ID_VALUE);
        sink_discard = 1'b1;
        reset_with_access(core, port, 1'b1, address, expected);
        wait_clk(8);
        sink_expected = sink_received;
        sink_discard = 1'b0;
        $display("  reset ended, %0d hnew beats of the stopped frame dropped", sink_discarded);
    endtask

    // Streams

    function automatic void sample_streams();
        if (!bench_live) begin
            source_transfer[FEAT] = 1'b0;
            source_transfer[HPREV] = 1'b0;
            check_stream_ports_in_reset();
            return;
        end
        source_transfer[FEAT] = feat_tvalid && (feat_tready === 1'b1);
        source_transfer[HPREV] = hprev_tvalid && (hprev_tready === 1'b1);
        note_frame_start();
        check_stream_ports_in_reset();
        check_ports_between_frames();
        check_hnew_held();
        if (hnew_tready && hnew_tvalid === 1'b1) begin
            receive_hnew();
        end
    endfunction

    function automatic void drive_streams();
        drive_source(FEAT);
        drive_source(HPREV);
        drive_sink();
    endfunction

    function automatic bit source_stalls(int stream);
        if (source_pause_left[stream] > 0) begin
            source_pause_left[stream]--;
            return 1'b1;
        end
        if (source_pause_length[stream] > 0 && source_taken[stream] == source_pause_beat[stream]) begin
            source_pause_left[stream] = source_pause_length[stream];
            source_pause_length[stream] = 0;
            return 1'b1;
        end
        return source_stall_percent[stream] > 0 && (next_random(stream) % 100) < source_stall_percent[stream];
    endfunction

    // Hold tvalid and the beat until it transfers
    function automatic void drive_source(int stream);
        logic [129:0] beat;
        if (source_transfer[stream]) begin
            source_taken[stream]++;
            note_progress();
            if (source_taken[stream] > source_limit[stream] && !source_flush[stream]) begin
                fail($sformatf("%s beat %0d transferred while no started frame needed it", stream_name(stream), source_taken[stream] - 1));
            end
        end
        if (source_flush[stream]) begin
            source_queued[stream] = source_taken[stream];
            source_limit[stream] = source_taken[stream];
            source_valid[stream] = 1'b0;
            source_flush[stream] = 1'b0;
        end else if (!source_valid[stream] || source_transfer[stream]) begin
            source_valid[stream] = source_taken[stream] < source_queued[stream] && !source_stalls(stream);
        end
        source_transfer[stream] = 1'b0;
        beat = source_queue[stream][source_taken[stream] % QUEUE_BEATS];
        if (stream == FEAT) begin
            feat_tvalid = source_valid[stream];
            feat_tuser = beat[129];
            feat_tlast = beat[128];
            feat_tdata = beat[127:0];
        end else begin
            hprev_tvalid = source_valid[stream];
            hprev_tuser = beat[129];
            hprev_tlast = beat[128];
            hprev_tdata = beat[127:0];
        end
    endfunction

    function automatic void drive_sink();
        bit ready;
        ready = bench_live && !sink_block;
        if (sink_pause_left > 0) begin
            sink_pause_left--;
            ready = 1'b0;
        end else if (sink_pause_length > 0 && sink_received == sink_pause_beat) begin
            sink_pause_left = sink_pause_length - 1;
            sink_pause_length = 0;
            ready = 1'b0;
        end else if (sink_stall_percent > 0 && (next_random(SINK) % 100) < sink_stall_percent) begin
            ready = 1'b0;
        end
        if (sink_received == sink_hold_beat) begin
            ready = 1'b0;
        end
        hnew_tready = ready;
    endfunction

    // Check that a waiting hnew beat stays offered and unchanged
    function automatic void check_hnew_held();
        logic [137:0] beat;
        beat = {hnew_tuser, hnew_tlast, hnew_tdata};
        if (hnew_pending && rst_n && clk_edges_since_release >= SYNC_EDGES) begin
            if (hnew_tvalid !== 1'b1) begin
                fail("hnew_tvalid fell before its beat transferred");
            end else if (beat !== hnew_held) begin
                fail("hnew beat changed before it transferred");
            end
        end
        hnew_pending = rst_n && hnew_tvalid === 1'b1 && !hnew_tready;
        hnew_held = beat;
    endfunction

    function automatic void receive_hnew();
        logic [138:0] entry;
        int frame;
        int beat;
        int index;
        note_progress();
        if (sink_discard) begin
            sink_discarded++;
            return;
        end
        if (sink_received >= sink_expected) begin
            fail($sformatf("hnew beat %h with no frame output due", hnew_tdata));
            return;
        end
        entry = expect_queue[sink_received % QUEUE_BEATS];
        frame = expect_frame[sink_received % QUEUE_BEATS];
        beat = sink_received - frame_first_beat[frame];
        index = beat % COLUMNS;
        if (hnew_tuser !== entry[137:129] || hnew_tlast !== entry[128]) begin
            mismatches++;
            fail($sformatf("%s row %0d beat %0d: tuser %h tlast %b, expected %h %b", frame_title[frame], beat / COLUMNS, index,
                 hnew_tuser, hnew_tlast, entry[137:129], entry[128]));
        end
        if (entry[138] && hnew_tdata !== entry[127:0]) begin
            mismatches++;
            fail($sformatf("%s row %0d column %0d: hnew %h, expected %h", frame_title[frame], beat / COLUMNS,
                 STRIPE_COLUMNS * (index % 4) + index / 4, hnew_tdata, entry[127:0]));
        end
        if (sink_received - capture_base >= 0 && sink_received - capture_base < MAX_FRAME_BEATS) begin
            capture[sink_received - capture_base] = hnew_tdata;
        end
        if (beat == 0) begin
            frame_first_time[frame] = $realtime + clk_period_ns - clk_high_ns;
        end
        frame_last_time[frame] = $realtime + clk_period_ns - clk_high_ns;
        if (beat == frame_beats[frame] - 1) begin
            note_frame_end(frame);
        end
        sink_received++;
        beats_checked++;
        if ((beat + 1) % COLUMNS == 0) begin
            $display("  %s row %0d done: %0d beats checked, %0d mismatches", frame_title[frame], beat / COLUMNS, beats_checked, mismatches);
        end
    endfunction

    function automatic void push_source(int stream, logic [127:0] data, bit user, bit last);
        if (source_queued[stream] - source_taken[stream] >= QUEUE_BEATS) begin
            fail($sformatf("%s queue overflow", stream_name(stream)));
            return;
        end
        source_queue[stream][source_queued[stream] % QUEUE_BEATS] = {user, last, data};
        source_queued[stream]++;
    endfunction

    function automatic void push_expect(int frame, logic [127:0] data, bit check_data, int beat);
        int index;
        index = beat % COLUMNS;
        expect_queue[sink_expected % QUEUE_BEATS] = {check_data, beat == 0, 8'(STRIPE_COLUMNS * (index % 4) + index / 4), index == COLUMNS - 1, data};
        expect_frame[sink_expected % QUEUE_BEATS] = frame;
        sink_expected++;
    endfunction

    // Open a frame record and return its number
    function automatic int open_frame(string title, int rows);
        int frame;
        frame = frame_count;
        if (frame >= MAX_RUN_FRAMES) begin
            $fatal(1, "too many frames in one run");
        end
        frame_count++;
        frame_title[frame] = title;
        frame_first_beat[frame] = sink_expected;
        frame_beats[frame] = COLUMNS * rows;
        frame_input_end[frame] = 0;
        frame_first_time[frame] = 0.0;
        frame_last_time[frame] = 0.0;
        frame_start_edge[frame] = -1;
        frame_end_edge[frame] = -1;
        frame_count_base[frame] = -1;
        frame_cycles[frame] = '0;
        frame_count_free[frame] = 1'b0;
        frame_count_read[frame] = 1'b0;
        return frame;
    endfunction

    // Frame cycle count

    function automatic logic [31:0] saturated_count(longint cycles);
        return (cycles >= longint'(COUNT_LIMIT)) ? COUNT_LIMIT : 32'(cycles);
    endfunction

    // Give a free event the other value that it may leave, 0 for a frame that may go unrecorded
    function automatic void add_count_event(longint first, longint sure, logic [31:0] value, bit free, int frame,
                                            logic [31:0] other = 32'h0);
        count_event_first.push_back(first);
        count_event_sure.push_back(sure);
        count_event_value.push_back(value);
        count_event_free.push_back(free);
        count_event_other.push_back(other);
        count_event_frame.push_back(frame);
    endfunction

    // Take S at the first edge of the running frame with feat_tready at 1
    function automatic void note_frame_start();
        int frame;
        if (timer_frames.size() == 0 || feat_tready !== 1'b1) begin
            return;
        end
        frame = timer_frames[0];
        if (frame_start_edge[frame] < 0) begin
            frame_start_edge[frame] = clk_cycle + 1;
        end
    endfunction

    // Take E at the edge where the frame's last hnew beat transfers
    function automatic void note_frame_end(int frame);
        realtime end_time;
        if (timer_frames.size() == 0 || timer_frames[0] != frame) begin
            fail($sformatf("%s ended while the bench expected another frame to end first", frame_title[frame]));
            return;
        end
        void'(timer_frames.pop_front());
        end_time = $realtime + clk_period_ns - clk_high_ns;
        frame_end_edge[frame] = clk_cycle + 1;
        if (frame_start_edge[frame] < 0) begin
            fail($sformatf("%s ended without feat_tready reading 1", frame_title[frame]));
            frame_start_edge[frame] = frame_end_edge[frame];
        end
        frame_cycles[frame] = saturated_count(frame_end_edge[frame] - frame_start_edge[frame] + COUNT_OFFSET);

        // Leave the count free where E falls within 8 reg_clk cycles of a reg_rst_n pulse
        frame_count_free[frame] = port_reset_low || end_time - port_reset_rise_time <= COUNT_FREE_CYCLES * 2.0 * REG_HALF_NS;
        count_pending_frame = frame;
        count_end_frame = frame;
        count_end_time = end_time;
        frames_counted++;
        $display("  %s ends at clk edge %0d, S at %0d, FRAME_CYCLES %0d expected", frame_title[frame], frame_end_edge[frame],
                 frame_start_edge[frame], frame_cycles[frame]);
        if (frame_count_free[frame]) begin
            $display("  %s ends within 8 reg_clk cycles of reg_rst_n, so FRAME_CYCLES may read 0 or its count", frame_title[frame]);
        end
    endfunction

    // Count reg_clk edges from clk edge E + 2
    function automatic void note_count_base();
        int frame;
        longint base;
        bit near;
        if (count_pending_frame < 0 || clk_cycle != frame_end_edge[count_pending_frame] + 2) begin
            return;
        end
        frame = count_pending_frame;
        count_pending_frame = -1;
        base = reg_cycle;
        near = $realtime - reg_posedge_time < EDGE_GUARD_NS || reg_posedge_time + 2.0 * REG_HALF_NS - $realtime < EDGE_GUARD_NS;

        // Widen the window by one edge each way where a reg_clk edge falls at E + 2, since either order is possible
        if (near) begin
            add_count_event(base + COUNT_OLD_EDGE, base + COUNT_NEW_EDGE + 1, frame_cycles[frame], frame_count_free[frame], frame);
        end else begin
            frame_count_base[frame] = base;
            add_count_event(base + COUNT_OLD_EDGE + 1, base + COUNT_NEW_EDGE, frame_cycles[frame], frame_count_free[frame], frame);
        end
    endfunction

    // Clear the read value on either reset, and drop the frames that the reset stops
    function automatic void note_count_reset(bit core, bit port);
        bit recent;
        logic [31:0] other;
        recent = count_pending_frame >= 0 || $realtime - count_end_time <= COUNT_FREE_CYCLES * 2.0 * REG_HALF_NS;
        other = 32'h0;
        count_shown = 1'b0;
        count_clear_edge = reg_cycle + COUNT_CLEAR_EDGES;
        busy_seen = 1'b0;
        busy_fell = 1'b0;

        // Let a frame that ended within 8 reg_clk cycles before the reset read 0 or its count after it
        if (recent) begin
            other = frame_cycles[count_end_frame];
            if (!frame_count_free[count_end_frame]) begin
                frame_count_free[count_end_frame] = 1'b1;
                $display("  %s ends within 8 reg_clk cycles before a reset, so FRAME_CYCLES may read 0 or its count",
                         frame_title[count_end_frame]);
            end
        end
        if (core) begin
            timer_frames.delete();
            count_pending_frame = -1;
        end else begin
            if (count_pending_frame >= 0) begin
                frame_count_free[count_pending_frame] = 1'b1;
            end
            port_reset_low = port;
            port_reset_fall_time = $realtime;

            // Drop frames whose START was still in the FIFO
            while (timer_frames.size() != 0 && frame_start_edge[timer_frames[timer_frames.size() - 1]] < 0) begin
                void'(timer_frames.pop_back());
            end
        end
        add_count_event(reg_cycle + 1, reg_cycle + COUNT_CLEAR_EDGES, 32'h0, recent, -1, other);
    endfunction

    // Check a read of FRAME_CYCLES against the values that its transfer edge allows. Where the outcome is free,
    // the read must still be one of the counts involved, whole, or 0.
    function automatic void check_count_read(longint edge_number, logic [31:0] value);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] free_values [$];
        bit either;
        bit free;
        bit allowed;
        int frame;
        string values;
        old_value = '0;
        new_value = '0;
        either = 1'b0;
        free = 1'b0;
        frame = -1;
        for (int i = 0; i < count_event_first.size(); i++) begin
            if (edge_number >= count_event_sure[i]) begin
                old_value = count_event_value[i];
                either = 1'b0;
                free = count_event_free[i];
                frame = count_event_frame[i];
                free_values.delete();
                if (free) begin
                    free_values.push_back(count_event_value[i]);
                    free_values.push_back(count_event_other[i]);
                end
            end else if (edge_number >= count_event_first[i]) begin
                if (either && count_event_value[i] != new_value) begin
                    free = 1'b1;
                    free_values.push_back(new_value);
                end
                if (count_event_free[i]) begin
                    free = 1'b1;
                    free_values.push_back(count_event_value[i]);
                    free_values.push_back(count_event_other[i]);
                end
                either = count_event_value[i] != old_value;
                new_value = count_event_value[i];
                frame = -1;
            end
        end
        count_reads++;

        // Check that the value never falls back to 0 without a reset, since every count is at least 9
        if (value === 32'h0 && count_shown) begin
            fail($sformatf("FRAME_CYCLES reads 0 at reg_clk edge %0d after it showed a count, with no reset between", edge_number));
        end
        if (value !== 32'h0 && edge_number >= count_clear_edge) begin
            count_shown = 1'b1;
        end

        if (free) begin
            free_values.push_front(old_value);
            if (either) begin
                free_values.push_back(new_value);
            end
            allowed = 1'b0;
            values = "";
            free_values = free_values.unique();
            foreach (free_values[k]) begin
                allowed = allowed || value === free_values[k];
                values = {values, $sformatf(" %h", free_values[k])};
            end
            if (!allowed) begin
                fail($sformatf("FRAME_CYCLES reads %h at reg_clk edge %0d, where the outcome is free among%s", value, edge_number, values));
            end
            return;
        end
        if (!either && value !== old_value) begin
            fail($sformatf("FRAME_CYCLES reads %h at reg_clk edge %0d, expected %h", value, edge_number, old_value));
        end else if (either && value !== old_value && value !== new_value) begin
            fail($sformatf("FRAME_CYCLES reads %h at reg_clk edge %0d, expected %h or %h", value, edge_number, old_value, new_value));
        end else if (!either && frame >= 0) begin
            frame_count_read[frame] = 1'b1;
        end
    endfunction

    function automatic bit near_clk_fall(realtime time_ns);
        real phase;
        phase = (time_ns - clk_posedge_time - clk_high_ns) - clk_period_ns * $floor((time_ns - clk_posedge_time - clk_high_ns) / clk_period_ns);
        return phase < EDGE_GUARD_NS || phase > clk_period_ns - EDGE_GUARD_NS;
    endfunction

    // Hold the frame's last hnew beat until the frame is the given number of cycles long
    task automatic hold_frame_end(int run_frame, longint cycles);
        int last;
        longint end_edge;
        longint block;
        last = frame_first_beat[run_frame] + frame_beats[run_frame] - 1;
        sink_hold_beat = last;
        poll_frame(run_frame, frame_beats[run_frame] - 1);
        while (!hnew_pending) begin
            @(posedge clk);
        end
        end_edge = frame_start_edge[run_frame] + cycles - COUNT_OFFSET;
        $display("  %s: last hnew beat held until clk edge %0d", frame_title[run_frame], end_edge);

        // Step over most of the wait in blocks of time, then edge by edge
        block = WATCHDOG_CYCLES / 2;
        while (clk_cycle + 2 * block < end_edge) begin
            #(block * clk_period_ns);
            note_progress();
            if (clk_cycle / (64 * block) != (clk_cycle - block) / (64 * block)) begin
                $display("  %s: clk edge %0d of %0d", frame_title[run_frame], clk_cycle, end_edge);
                $fflush();
            end
        end
        while (clk_cycle < end_edge - 1) begin
            @(posedge clk);
        end
        sink_hold_beat = -1;
        wait_clk(2);
        if (frame_end_edge[run_frame] != end_edge) begin
            fail($sformatf("%s ended at clk edge %0d instead of %0d", frame_title[run_frame], frame_end_edge[run_frame], end_edge));
        end
    endtask

    // Hold the frame's last hnew beat for some cycles, then let it go so that a read of FRAME_CYCLES transfers
    // at the given reg_clk edge, counted from clk edge E + 2
    task automatic watch_frame_end(int run_frame, int edge_offset, int hold_cycles = 20);
        int last;
        longint period;
        longint release_edge;
        bit seen;
        string offsets;
        last = frame_first_beat[run_frame] + frame_beats[run_frame] - 1;
        sink_hold_beat = last;
        poll_frame(run_frame, frame_beats[run_frame] - 1);
        while (!hnew_pending) begin
            @(posedge clk);
        end
        wait_clk(hold_cycles);

        // Measure the spacing of back-to-back reads, then pick the release edge
        count_read_edges.delete();
        repeat (WINDOW_READS) begin
            register_queue.push_back({1'b0, ADDR_FRAME_CYCLES, 32'h0});
        end
        while (count_read_edges.size() < 2) begin
            @(posedge reg_clk);
        end
        #(EDGE_GUARD_NS);
        period = count_read_edges[1] - count_read_edges[0];
        release_edge = count_read_edges[1] - edge_offset;
        while (release_edge <= reg_cycle) begin
            release_edge += period;
        end
        while (reg_cycle < release_edge) begin
            @(posedge reg_clk);
            #(EDGE_GUARD_NS);
        end

        // Release the beat just after that reg_clk edge, so that clk edge E + 2 falls before the next one
        while (near_clk_fall($realtime)) begin
            #(EDGE_GUARD_NS / 2.0);
        end
        sink_hold_beat = -1;
        register_drain();

        // Check that a read met the chosen edge
        seen = 1'b0;
        offsets = "";
        foreach (count_read_edges[i]) begin
            seen = seen || count_read_edges[i] == frame_count_base[run_frame] + edge_offset;
            offsets = {offsets, $sformatf(" %0d", count_read_edges[i] - frame_count_base[run_frame])};
        end
        if (frame_count_base[run_frame] < 0 || !seen) begin
            fail($sformatf("no FRAME_CYCLES read transferred at reg_clk edge %0d after E + 2 of %s", edge_offset, frame_title[run_frame]));
        end
        $display("  %s: FRAME_CYCLES read at reg_clk edges%s after E + 2", frame_title[run_frame], offsets);
    endtask

    task automatic expect_frame_count(int run_frame, string name);
        expect_register(ADDR_FRAME_CYCLES, frame_cycles[run_frame], $sformatf("FRAME_CYCLES %s", name));
    endtask

    // Register port

    function automatic void sample_register_port();
        register_transfer = bench_live && reg_req && reg_ack === 1'b1;
        if (register_transfer) begin
            register_data = reg_rdata;
            if (!reg_we && reg_addr == ADDR_FRAME_CYCLES) begin
                count_read_edges.push_back(reg_cycle + 1);
                check_count_read(reg_cycle + 1, reg_rdata);
            end

            // Note a fall of BUSY only after a read of it at 1 since the last reset
            if (!reg_we && reg_addr == ADDR_STATUS) begin
                status_reads.push_back(reg_rdata);

                // Note the data edge, two reg_clk edges ahead of the transfer edge
                status_read_times.push_back(reg_posedge_time - 2.0 * REG_HALF_NS);
                busy_fell = busy_seen && !reg_rdata[BUSY];
                busy_seen = busy_seen || reg_rdata[BUSY];
            end
        end
        check_register_port_in_reset();
    endfunction

    // Hold the request until the edge at which reg_req and reg_ack are both 1
    function automatic void drive_register_port();
        logic [42:0] entry;
        if (register_transfer) begin
            register_busy = 1'b0;
            register_done++;
            register_done_time = $realtime;
            if (reg_we) begin
                note_progress();
            end
        end
        register_transfer = 1'b0;
        if (!register_busy && register_queue.size() != 0) begin
            entry = register_queue.pop_front();
            reg_we = entry[42];
            reg_addr = entry[41:32];
            reg_wdata = entry[31:0];
            reg_req = 1'b1;
            register_busy = 1'b1;
        end else if (!register_busy) begin
            reg_req = 1'b0;
        end
    endfunction

    task automatic register_write(logic [9:0] address, logic [31:0] data);
        if (address == ADDR_WEIGHT_ADDR || address == ADDR_WEIGHT_DATA || (address == ADDR_COMMAND && data[1])) begin
            weights_loaded = 1'b0;
        end
        register_queue.push_back({1'b1, address, data});
    endtask

    task automatic register_drain();
        while (register_queue.size() != 0 || register_busy) begin
            @(posedge reg_clk);
        end
    endtask

    task automatic register_read(logic [9:0] address, output logic [31:0] data);
        register_queue.push_back({1'b0, address, 32'h0});
        register_drain();
        data = register_data;
    endtask

    task automatic expect_register(logic [9:0] address, logic [31:0] expected, string name);
        logic [31:0] value;
        register_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %h, expected %h", name, value, expected));
        end
    endtask

    task automatic write_and_read_back(logic [9:0] address, logic [31:0] data, logic [31:0] expected, string name);
        register_write(address, data);
        expect_register(address, expected, name);
    endtask

    // Wait for the FIFO to drain, polling STATUS.PENDING
    task automatic wait_pending_clear();
        logic [31:0] status;
        int polls;
        polls = 0;
        register_drain();
        do begin
            register_read(ADDR_STATUS, status);
            polls++;
        end while (status[PENDING] && polls < 2000);
        if (status[PENDING]) begin
            fail("STATUS.PENDING stays 1");
        end
    endtask

    function automatic logic [31:0] control_word(int rows, logic [3:0] stripe_enable);
        return {16'h0, 8'(rows), 4'h0, stripe_enable};
    endfunction

    // Cases

    function automatic string case_path(string file);
        return {"tests/cases/", case_name, "/", file};
    endfunction

    function automatic int words_for_lanes(int lanes);
        int rounds;
        int rest;
        int groups;
        rounds = 32 / lanes;
        rest = 32 - rounds * lanes;
        if (rest == 0) begin
            return 288 * rounds + 32;
        end
        groups = lanes / rest;
        if (groups == 0) begin
            return -1;
        end
        return 288 * rounds + (288 + groups - 1) / groups + 32;
    endfunction

    // Take the smallest lane count that gives the word count, since 23 and 22 share one
    function automatic int lanes_for_words(int words);
        for (int lanes = 16; lanes <= 24; lanes++) begin
            if (words_for_lanes(lanes) == words) begin
                return lanes;
            end
        end
        return 0;
    endfunction

    task automatic load_case(string name);
        logic [31:0] info [MAX_CASE_FRAMES + 1];
        int data_writes;
        string rows_text;
        case_name = name;
        foreach (info[i]) begin
            info[i] = '1;
        end
        $readmemh(case_path("case.hex"), info);
        case_frames = int'(info[0]);
        if (case_frames < 1 || case_frames > MAX_CASE_FRAMES) begin
            $fatal(1, "%s: frame count %0d out of range", case_path("case.hex"), case_frames);
        end
        rows_text = "";
        for (int k = 0; k < case_frames; k++) begin
            case_rows[k] = int'(info[k + 1]);
            if (case_rows[k] < 1 || case_rows[k] > MAX_ROWS) begin
                $fatal(1, "%s: H = %0d out of range", case_path("case.hex"), case_rows[k]);
            end
            rows_text = {rows_text, $sformatf(" %0d", case_rows[k])};
        end
        foreach (setup_list[i]) begin
            setup_list[i] = '1;
        end
        $readmemh(case_path("setup.hex"), setup_list);
        setup_count = 0;
        data_writes = 0;
        weight_first = -1;
        while (setup_count < MAX_SETUP && setup_list[setup_count][43:42] == 2'b00) begin
            if (setup_list[setup_count][41:32] == ADDR_WEIGHT_DATA) begin
                if (weight_first < 0) begin
                    weight_first = setup_count;
                end
                data_writes++;
            end
            setup_count++;
        end
        weight_words = data_writes / 6;
        mac_lanes = lanes_for_words(weight_words);
        if (data_writes % 6 != 0 || mac_lanes == 0) begin
            fail($sformatf("%s holds %0d WEIGHT_DATA writes, which fit no lane count", case_path("setup.hex"), data_writes));
        end
        $display("  case %s: %0d frame(s), H%s, %0d setup writes, %0d weight words, %0d MAC lanes",
                 name, case_frames, rows_text, setup_count, weight_words, mac_lanes);
    endtask

    task automatic read_beats(int frame, string kind);
        int beats;
        beats = COLUMNS * case_rows[frame];
        foreach (file_beats[i]) begin
            file_beats[i] = '1;
        end
        $readmemh(case_path($sformatf("frame%0d_%s.hex", frame, kind)), file_beats);
        if (file_beats[beats - 1] === '1 && file_beats[beats - 2] === '1) begin
            fail($sformatf("frame%0d_%s.hex of %s holds fewer than %0d beats", frame, kind, case_name, beats));
        end
    endtask

    function automatic logic [31:0] expected_status(int frame);
        logic [31:0] status [1];
        status[0] = '0;
        $readmemh(case_path($sformatf("frame%0d_status.hex", frame)), status);
        return status[0];
    endfunction

    function automatic bit same_weights();
        int writes;
        writes = 0;
        for (int i = 0; i < setup_count; i++) begin
            if (setup_list[i][41:32] == ADDR_WEIGHT_DATA) begin
                if (writes >= loaded_weight_writes || loaded_weights[writes] != setup_list[i][31:0]) begin
                    return 1'b0;
                end
                writes++;
            end
        end
        return weights_loaded && writes == loaded_weight_writes;
    endfunction

    // Apply the setup writes, leaving out weights that the store already holds
    task automatic apply_setup();
        int total;
        if (same_weights()) begin
            $display("  setup of %s: weights already loaded", case_name);
            apply_setup_registers();
            wait_pending_clear();
            return;
        end
        total = setup_count;
        for (int i = 0; i < setup_count; i++) begin
            register_write(setup_list[i][41:32], setup_list[i][31:0]);
        end
        while (register_queue.size() != 0 || register_busy) begin
            wait_reg(1024);
            $display("  setup of %s: %0d of %0d writes", case_name, total - register_queue.size(), total);
        end
        wait_pending_clear();
        loaded_weight_writes = 0;
        for (int i = 0; i < setup_count; i++) begin
            if (setup_list[i][41:32] == ADDR_WEIGHT_DATA) begin
                loaded_weights[loaded_weight_writes] = setup_list[i][31:0];
                loaded_weight_writes++;
            end
        end
        weights_loaded = 1'b1;
    endtask

    // Apply the setup writes other than the weights
    task automatic apply_setup_registers();
        for (int i = 0; i < setup_count; i++) begin
            if (setup_list[i][41:32] != ADDR_WEIGHT_DATA && setup_list[i][41:32] != ADDR_WEIGHT_ADDR) begin
                register_write(setup_list[i][41:32], setup_list[i][31:0]);
            end
        end
    endtask

    // Write one weight word again with its values from the setup list
    task automatic write_weight_word(int word);
        register_write(ADDR_WEIGHT_ADDR, {20'h0, 9'(word), 3'h0});
        for (int part = 0; part < 6; part++) begin
            register_write(ADDR_WEIGHT_DATA, setup_list[weight_first + 6 * word + part][31:0]);
        end
    endtask

    task automatic apply_frame_registers(int frame);
        foreach (frame_register_list[i]) begin
            frame_register_list[i] = '1;
        end
        $readmemh(case_path($sformatf("frame%0d_regs.hex", frame)), frame_register_list);
        foreach (frame_register_list[i]) begin
            if (frame_register_list[i][43:42] == 2'b00) begin
                register_write(frame_register_list[i][41:32], frame_register_list[i][31:0]);
            end
        end
    endtask

    // Queue a frame's input beats; a closed loop takes the bench's own capture of the last frame
    task automatic queue_frame_inputs(int frame, bit use_capture);
        int beats;
        bit closed;
        beats = COLUMNS * case_rows[frame];
        read_beats(frame, "feat");
        for (int i = 0; i < beats; i++) begin
            push_source(FEAT, file_beats[i], i == 0, i % COLUMNS == COLUMNS - 1);
        end
        read_beats(frame, "hprev");
        closed = frame > 0 && previous_hnew_beats == beats;
        for (int i = 0; i < beats && closed; i++) begin
            closed = file_beats[i] == previous_hnew[i];
        end
        if (closed && use_capture) begin
            $display("  %s frame %0d takes the captured hnew of frame %0d as hprev", case_name, frame, frame - 1);
        end
        for (int i = 0; i < beats; i++) begin
            push_source(HPREV, (closed && use_capture) ? capture[i] : file_beats[i], i == 0, i % COLUMNS == COLUMNS - 1);
        end
    endtask

    task automatic queue_frame_expect(int frame, output int run_frame);
        int beats;
        beats = COLUMNS * case_rows[frame];
        read_beats(frame, "hnew");
        run_frame = open_frame($sformatf("%s frame %0d", case_name, frame), case_rows[frame]);
        capture_base = sink_expected;
        for (int i = 0; i < beats; i++) begin
            previous_hnew[i] = file_beats[i];
            push_expect(run_frame, file_beats[i], 1'b1, i);
        end
        previous_hnew_beats = beats;
    endtask

    // Queue random inputs and expect zero data from stopped stripes only
    task automatic queue_random_frame(string title, int rows, logic [3:0] stripe_enable, int corrupt_stream, int corrupt_beat,
                                      output int run_frame);
        int beats;
        logic [127:0] data;
        beats = COLUMNS * rows;
        for (int i = 0; i < beats; i++) begin
            push_source(FEAT, random_beat(), i == 0, (i % COLUMNS == COLUMNS - 1) ^ (corrupt_stream == FEAT && i == corrupt_beat));
            push_source(HPREV, random_beat(), (i == 0) ^ (corrupt_stream == HPREV && i == corrupt_beat), i % COLUMNS == COLUMNS - 1);
        end
        run_frame = open_frame(title, rows);
        for (int i = 0; i < beats; i++) begin
            push_expect(run_frame, 128'h0, !stripe_enable[(i % COLUMNS) % 4], i);
        end
    endtask

    task automatic start_frame(int run_frame);
        register_write(ADDR_COMMAND, COMMAND_START);
        timer_frames.push_back(run_frame);
        source_limit[FEAT] += frame_beats[run_frame];
        source_limit[HPREV] += frame_beats[run_frame];
        frame_input_end[run_frame] = source_limit[FEAT];
    endtask

    task automatic wait_frame_beats(int run_frame, int beats);
        while (sink_received < frame_first_beat[run_frame] + beats) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_frame_rows(int run_frame, int rows);
        poll_frame(run_frame, COLUMNS * rows);
    endtask

    // Wait for some of a frame's beats, polling STATUS.BUSY and FRAME_CYCLES on the way
    task automatic poll_frame(int run_frame, int beats);
        logic [31:0] status;
        logic [31:0] count;
        int last;
        int target;
        int seen;
        last = frame_first_beat[run_frame] + frame_beats[run_frame];
        target = frame_first_beat[run_frame] + beats;
        while (sink_received < target) begin
            wait_reg(128);
            seen = sink_received;
            register_read(ADDR_STATUS, status);
            if (seen > frame_first_beat[run_frame] && sink_received < last && !status[BUSY]) begin
                fail($sformatf("STATUS.BUSY reads 0 with %0d beats of %s still to come", last - sink_received, frame_title[run_frame]));
            end
            register_read(ADDR_FRAME_CYCLES, count);
        end
    endtask

    // Wait for the frame's last beat and BUSY to fall, then check STATUS and the input counts
    task automatic wait_frame(int run_frame, logic [31:0] expected);
        logic [31:0] status;
        int polls;
        wait_frame_rows(run_frame, frame_beats[run_frame] / COLUMNS);
        polls = 0;
        do begin
            register_read(ADDR_STATUS, status);
            polls++;
        end while ((status[BUSY] || status[PENDING]) && polls < 500);
        if (status[BUSY] || status[PENDING]) begin
            fail($sformatf("STATUS stays %h after the last beat of %s", status, frame_title[run_frame]));
        end
        if ((status & STATUS_CHECKED) !== expected) begin
            fail($sformatf("STATUS after %s reads %h, expected %h", frame_title[run_frame], status & STATUS_CHECKED, expected));
        end

        // Read the count after BUSY has read 0, when the new count must show. That holds only where BUSY read 1
        // earlier with no reset between, because STATUS reads 0 for a few cycles after reg_rst_n while a frame
        // runs. Otherwise wait until the count must show from E + 2.
        if (frame_end_edge[run_frame] >= 0 && !frame_count_free[run_frame]) begin
            if (!busy_fell) begin
                while (count_pending_frame == run_frame) begin
                    @(posedge reg_clk);
                end
                wait_reg(COUNT_NEW_EDGE);
                $display("  %s: BUSY not read at 1 since the last reset, so FRAME_CYCLES is read %0d reg_clk edges after E + 2",
                         frame_title[run_frame], COUNT_NEW_EDGE);
            end
            expect_frame_count(run_frame, $sformatf("after %s", frame_title[run_frame]));
        end
        for (int stream = FEAT; stream <= HPREV; stream++) begin
            if (source_limit[stream] == frame_input_end[run_frame] && source_taken[stream] != source_limit[stream]) begin
                fail($sformatf("%s took %0d beats by the end of %s, expected %0d", stream_name(stream), source_taken[stream],
                     frame_title[run_frame], source_limit[stream]));
            end
        end
        $display("  %s done: STATUS %h, %0d beats checked, %0d mismatches", frame_title[run_frame], status, beats_checked, mismatches);
    endtask

    task automatic run_case_frame(int frame, bit use_capture, output int run_frame);
        queue_frame_inputs(frame, use_capture);
        queue_frame_expect(frame, run_frame);
        apply_frame_registers(frame);
        start_frame(run_frame);
        wait_frame(run_frame, expected_status(frame));
    endtask

    // Check the first rows of a frame, then stop it with rst_n or leave it running to the end of the run
    task automatic run_case_rows(int frame, int rows, bit check_overrun, bit stop);
        int run_frame;
        logic [31:0] status;
        logic [31:0] expected;
        queue_frame_inputs(frame, 1'b1);
        queue_frame_expect(frame, run_frame);
        apply_frame_registers(frame);
        start_frame(run_frame);
        wait_frame_rows(run_frame, rows);
        if (check_overrun) begin
            expected = expected_status(frame);
            register_read(ADDR_STATUS, status);
            if (status[7:4] !== expected[7:4]) begin
                fail($sformatf("STATUS.OVERRUN reads %b after %0d rows of %s, expected %b", status[7:4], rows, frame_title[run_frame], expected[7:4]));
            end
        end
        $display("  %s: first %0d of %0d rows checked", frame_title[run_frame], rows, case_rows[frame]);
        if (stop) begin
            kill_frame(1'b1, 1'b0);
        end
    endtask

    // Run a case's frames, checking only the first rows of the last one when rows is set
    task automatic run_case(string name, int frames, int rows, bit check_overrun, bit stop);
        int run_frame;
        int last;
        load_case(name);
        enter_phase({"setup of ", name});
        apply_setup();
        last = (frames < case_frames ? frames : case_frames) - 1;
        for (int k = 0; k <= last; k++) begin
            enter_phase($sformatf("%s frame %0d", name, k));
            if (k == last && rows > 0 && rows < case_rows[k]) begin
                run_case_rows(k, rows, check_overrun, stop);
            end else begin
                run_case_frame(k, 1'b1, run_frame);
            end
        end
    endtask

    // Report the window from the first to the last hnew beat of a frame
    task automatic report_window(int run_frame, string prefix, bit throughput);
        real cycles;
        int cells;
        cycles = (frame_last_time[run_frame] - frame_first_time[run_frame]) / clk_period_ns;
        cells = frame_beats[run_frame] / 4 - 1;
        $display("  %s: %0.0f cycles from the first to the last hnew beat, %0d cells a stripe", frame_title[run_frame], cycles, cells + 1);
        if (cycles < STEADY_CYCLES) begin
            fail($sformatf("steady window of %0.0f cycles is shorter than %0d", cycles, STEADY_CYCLES));
        end
        if (throughput) begin
            $display("FIGURE cell_cycles %0.2f", cycles / cells);
            $display("FIGURE mac_lanes %0d", mac_lanes);
        end
        $display("FIGURE %s_start_ns %0.3f", prefix, frame_first_time[run_frame]);
        $display("FIGURE %s_end_ns %0.3f", prefix, frame_last_time[run_frame]);
    endtask

    // Wait for BIST to finish and check MBIST_FAIL
    task automatic wait_mbist(logic [31:0] expected_fail, bit expect_busy);
        logic [31:0] status;
        logic [31:0] fail_bits;
        int polls;
        bit seen_busy;
        polls = 0;
        seen_busy = 1'b0;
        do begin
            wait_reg(32);
            register_read(ADDR_STATUS, status);
            seen_busy = seen_busy || status[MBIST_BUSY];
            polls++;
        end while ((status[MBIST_BUSY] || !status[MBIST_DONE] || status[PENDING]) && polls < 400);
        if (expect_busy && !seen_busy) begin
            fail("STATUS.MBIST_BUSY never read 1");
        end
        if (!status[MBIST_DONE] || status[MBIST_BUSY]) begin
            fail($sformatf("BIST did not finish, STATUS %h", status));
        end
        register_read(ADDR_MBIST_FAIL, fail_bits);
        if (fail_bits !== expected_fail) begin
            fail($sformatf("MBIST_FAIL reads %h, expected %h", fail_bits, expected_fail));
            for (int index = 0; index < 32; index++) begin
                if (fail_bits[index] !== expected_fail[index]) begin
                    $display("  MBIST_FAIL bit %0d, %s: reads %b, expected %b", index, sram_name(index), fail_bits[index],
                             expected_fail[index]);
                end
            end
        end
        $display("  BIST done after %0d polls, MBIST_FAIL %h", polls, fail_bits);
    endtask

    // Name the SRAM behind an MBIST_FAIL bit
    function automatic string sram_name(int index);
        int stripe;
        int memory;
        if (index < 6) begin
            return $sformatf("weight store bank %s SRAM %0d", (index < 3) ? "A" : "B", index % 3);
        end
        if (index < 8) begin
            return $sformatf("row buffer %0d", index - 6);
        end
        stripe = (index - 8) / 6;
        memory = (index - 8) % 6;
        if (memory < 4) begin
            return $sformatf("stripe %0d window bank %0d", stripe, memory);
        end
        return $sformatf("stripe %0d line buffer %0d", stripe, memory - 4);
    endfunction

    // Tests

    // Run BIST ahead of the weight load, so that the frame also shows function after BIST
    task automatic test_workload();
        enter_phase("memory BIST");
        register_write(ADDR_COMMAND, COMMAND_MBIST);
        register_drain();
        wait_mbist(32'h0, 1'b1);
        run_case("workload", MAX_CASE_FRAMES, 0, 1'b0, 1'b0);
        report_window(frame_count - 1, "steady", 1'b1);
    endtask

    task automatic test_parking();
        run_case("parking", MAX_CASE_FRAMES, 0, 1'b0, 1'b0);
        report_window(frame_count - 1, "steady", 1'b0);
    endtask

    task automatic test_idle();
        logic [31:0] status;
        load_case("workload");
        enter_phase("register setup and ten weight words");
        apply_setup_registers();
        for (int word = 0; word < 10; word++) begin
            write_weight_word(word);
        end
        wait_pending_clear();
        wait_clk(2000);
        enter_phase("idle window");
        $display("FIGURE idle_start_ns %0.3f", $realtime);
        for (int block = 0; block < 4; block++) begin
            wait_clk(2500);
            $display("  idle for %0d cycles", 2500 * (block + 1));
        end
        $display("FIGURE idle_end_ns %0.3f", $realtime);
        enter_phase("register port after idle");
        expect_register(ADDR_ID, ID_VALUE, "ID");
        expect_register(ADDR_FRAME_CYCLES, 32'h0, "FRAME_CYCLES after the idle window");
        register_read(ADDR_STATUS, status);
        if (status !== 32'h0) begin
            fail($sformatf("STATUS reads %h after the idle window", status));
        end
    endtask

    // Check the first row of the second frame, whose warps take the captured rows 0 and 1
    task automatic test_closed_loop();
        run_case("closed_loop", MAX_CASE_FRAMES, 1, 1'b0, 1'b0);
    endtask

    // Check the first row of the full frame, in which the stripes parked before start again
    task automatic test_park_to_full();
        run_case("park_to_full", MAX_CASE_FRAMES, 1, 1'b0, 1'b0);
    endtask

    // Check a negative offset until its warps reach row 0: at the limit the warp of row 7 taps row 0,
    // and half a row beyond it the warp of row 8 taps row 0 outside the window
    task automatic test_pose();
        run_case("pose_limit_neg", 1, 7, 1'b1, 1'b1);
        run_case("pose_beyond_neg", 1, 8, 1'b1, 1'b1);

        // Check two rows of a positive offset, which take the warps of rows -1 to 2; from row 3 on every tap falls below the grid
        run_case("pose_limit_pos", 1, 2, 1'b1, 1'b1);
        run_case("pose_beyond_pos", 1, 2, 1'b1, 1'b0);
    endtask

    // Run border_t0m2 to its end: t = (0, -2), whose warps tap rows above the grid, then two frames with a
    // lone tap past the window edge. No reset falls between the cases, so border_t20 finds the weights that
    // it shares still loaded. Then check row 0 for t = (2, 0), where the border columns repeat.
    task automatic test_border();
        run_case("border_t0m2", MAX_CASE_FRAMES, 0, 1'b0, 1'b0);
        run_case("border_t20", 1, 1, 1'b0, 1'b0);
    endtask

    // Sweep a reset over the clk cycles of one posted write crossing into the core
    task automatic sweep_reset(bit core, bit port);
        int word;
        for (int position = 0; position < SWEEP_POSITIONS; position++) begin
            word = 1 + position % (weight_words - 1);
            write_weight_word(word);
            register_drain();
            register_write(ADDR_WEIGHT_ADDR, {20'h0, 9'(word), 3'h0});
            @(negedge reg_clk);
            repeat (position) @(negedge clk);
            reset_with_access(core, port, 1'b0);
        end
        $display("  %0d resets swept over a posted write", SWEEP_POSITIONS);
    endtask

    // Pulse reg_rst_n alone with back-to-back reads of one address queued across the release
    task automatic port_reset_with_reads(logic [9:0] address, int reads);
        assert_resets(1'b0, 1'b1);
        #(RESET_NS - 3.0 * REG_HALF_NS);
        repeat (reads) begin
            register_queue.push_back({1'b0, address, 32'h0});
        end
        release_resets();
        register_drain();
    endtask

    // Read STATUS twice across reg_rst_n alone in mid frame. The first read may return 0, because the port's
    // synchronizers restart with the reset, and the second must show the core's state again.
    task automatic status_across_port_reset(int run_frame);
        logic [31:0] state;
        register_read(ADDR_STATUS, state);
        if (!state[BUSY] || state[PENDING]) begin
            fail($sformatf("STATUS reads %h before reg_rst_n, expected BUSY 1 and PENDING 0", state));
        end
        status_reads.delete();
        port_reset_with_reads(ADDR_STATUS, 2);

        // Check both reads against the state before the reset
        if (status_reads.size() != 2) begin
            fail($sformatf("%0d STATUS reads completed across reg_rst_n, expected 2", status_reads.size()));
        end else begin
            if (status_reads[0] !== 32'h0 && status_reads[0] !== state) begin
                fail($sformatf("STATUS reads %h in the first access after reg_rst_n, expected 0 or %h", status_reads[0], state));
            end
            if (status_reads[1] !== state) begin
                fail($sformatf("STATUS reads %h in the second access after reg_rst_n, expected %h", status_reads[1], state));
            end
            $display("  STATUS %h before reg_rst_n, then %h and %h after it", state, status_reads[0], status_reads[1]);
        end
        if (sink_received >= frame_first_beat[run_frame] + frame_beats[run_frame]) begin
            fail($sformatf("%s ended before STATUS was read across reg_rst_n", frame_title[run_frame]));
        end
    endtask

    // Let a frame's last hnew beat go at the given time from the fall of a reg_rst_n pulse, with FRAME_CYCLES
    // reads held across the release. Whether the frame is recorded is free there.
    task automatic end_frame_at_port_reset(int run_frame, real offset_ns);
        real position;
        string outcome;
        string offsets;
        sink_hold_beat = frame_first_beat[run_frame] + frame_beats[run_frame] - 1;
        poll_frame(run_frame, frame_beats[run_frame] - 1);
        while (!hnew_pending) begin
            @(posedge clk);
        end

        // Release the beat ahead of the reset, or from a process of its own while it is low or just after
        if (offset_ns < 0.0) begin
            sink_hold_beat = -1;
            #(-offset_ns);
        end else begin
            fork
                begin
                    #(offset_ns);
                    sink_hold_beat = -1;
                end
            join_none
        end
        count_read_edges.delete();
        port_reset_with_reads(ADDR_FRAME_CYCLES, WINDOW_READS);
        offsets = "";
        foreach (count_read_edges[i]) begin
            offsets = {offsets, $sformatf(" %0.1f", count_read_edges[i] - 0.5 - reset_release_time / (2.0 * REG_HALF_NS))};
        end
        position = (frame_last_time[run_frame] - port_reset_fall_time) / (2.0 * REG_HALF_NS);
        if (frame_end_edge[run_frame] < 0 || !frame_count_free[run_frame]) begin
            fail($sformatf("%s ended %0.1f reg_clk cycles from the fall of reg_rst_n, outside the free window",
                 frame_title[run_frame], position));
        end
        outcome = (register_data == 32'h0) ? "not recorded" : "recorded";
        $display("  %s ends %0.1f reg_clk cycles from the fall of reg_rst_n, FRAME_CYCLES then reads %h, %s",
                 frame_title[run_frame], position, register_data, outcome);
        $display("  FRAME_CYCLES read at%s reg_clk cycles after reg_rst_n rose", offsets);
    endtask

    task automatic test_resets();
        int run_frame;
        int feat_base;
        int hprev_base;
        real window_offsets [3] = '{-16.0, 16.0, 44.0};
        string window_names [3] = '{"before", "during", "after"};
        enter_phase("rst_n alone while the inputs stream");
        register_write(ADDR_CONTROL, control_word(3, 4'b1111));

        // Step the reset over the cycles of the tready pattern, so that one reset lands while tready is 1
        for (int phase = 0; phase < 3; phase++) begin
            feat_base = source_taken[FEAT];
            hprev_base = source_taken[HPREV];
            queue_random_frame("random frame", 3, 4'b1111, -1, -1, run_frame);
            start_frame(run_frame);
            while (source_taken[FEAT] < feat_base + 40 || source_taken[HPREV] < hprev_base + 40) begin
                @(posedge clk);
            end
            repeat (phase + 1) @(negedge clk);
            kill_frame(1'b1, 1'b0);
        end

        enter_phase("both resets while an hnew beat waits");
        register_write(ADDR_CONTROL, control_word(1, 4'b1111));
        queue_random_frame("random frame", 1, 4'b1111, -1, -1, run_frame);
        start_frame(run_frame);
        wait_frame_beats(run_frame, 8);
        sink_block = 1'b1;
        while (!hnew_pending) begin
            @(posedge clk);
        end
        wait_clk(20);
        @(negedge clk);
        kill_frame(1'b1, 1'b1);
        sink_block = 1'b0;

        enter_phase("rst_n alone while stripes 0 and 3 are parked");
        register_write(ADDR_CONTROL, control_word(1, 4'b0110));
        queue_random_frame("random parking frame", 1, 4'b0110, -1, -1, run_frame);
        start_frame(run_frame);
        wait_frame_beats(run_frame, 12);
        @(negedge clk);
        kill_frame(1'b1, 1'b0);

        enter_phase("rst_n alone while idle");
        wait_clk(1000);
        @(negedge clk);
        reset_with_access(1'b1, 1'b0, 1'b0);

        // Offer the checked frame's beats from here on, so that every later reset shows whether a beat slips in
        load_case("closed_loop");
        queue_frame_inputs(0, 1'b0);

        enter_phase("rst_n alone across a posted write");
        sweep_reset(1'b1, 1'b0);
        enter_phase("both resets across a posted write");
        sweep_reset(1'b1, 1'b1);

        enter_phase("weight load");
        apply_setup();
        enter_phase("reg_rst_n alone across a posted write");
        sweep_reset(1'b0, 1'b1);

        enter_phase("frame with reg_rst_n in mid frame");
        apply_setup_registers();
        queue_frame_expect(0, run_frame);
        apply_frame_registers(0);
        start_frame(run_frame);
        wait_frame_beats(run_frame, 200);
        @(negedge clk);
        reset_with_access(1'b0, 1'b1, 1'b0, ADDR_FRAME_CYCLES, 32'h0);
        wait_frame(run_frame, expected_status(0));

        // Run stripe 3 alone on the same weights, with state writes falling between its warps
        enter_phase("stripe 3 alone after reg_rst_n");
        load_case("stripe3_alone");
        apply_setup_registers();
        run_case_rows(0, 1, 1'b0, 1'b0);

        // Stop it with rst_n alone, which clears the count of the frame before
        enter_phase("rst_n alone in mid frame clears FRAME_CYCLES");
        @(negedge clk);
        kill_frame(1'b1, 1'b0, ADDR_FRAME_CYCLES, 32'h0);
        expect_register(ADDR_FRAME_CYCLES, 32'h0, "FRAME_CYCLES after rst_n alone");

        enter_phase("random frame after rst_n alone");
        register_write(ADDR_CONTROL, control_word(1, 4'b1111));
        queue_random_frame("random frame after rst_n", 1, 4'b1111, -1, -1, run_frame);
        start_frame(run_frame);
        wait_frame(run_frame, 32'h0);

        // Count a frame through reg_rst_n alone from its START
        enter_phase("reg_rst_n alone in mid frame keeps its count running");
        register_write(ADDR_CONTROL, control_word(1, 4'b1111));
        queue_random_frame("random frame across reg_rst_n", 1, 4'b1111, -1, -1, run_frame);
        start_frame(run_frame);
        wait_frame_beats(run_frame, 96);
        @(negedge clk);
        reset_with_access(1'b0, 1'b1, 1'b0, ADDR_FRAME_CYCLES, 32'h0);

        enter_phase("STATUS across reg_rst_n alone in mid frame");
        wait_frame_beats(run_frame, 144);
        @(negedge clk);
        status_across_port_reset(run_frame);
        wait_frame(run_frame, 32'h0);

        // End frames before, during and after a reg_rst_n pulse, and count the frame after each exactly
        foreach (window_offsets[position]) begin
            enter_phase($sformatf("frame ends %s reg_rst_n", window_names[position]));
            register_write(ADDR_CONTROL, control_word(1, 4'b1111));
            queue_random_frame($sformatf("random frame ending %s reg_rst_n", window_names[position]), 1, 4'b1111, -1, -1, run_frame);
            start_frame(run_frame);
            end_frame_at_port_reset(run_frame, window_offsets[position]);
            wait_frame(run_frame, 32'h0);

            enter_phase($sformatf("exact count after the frame %s reg_rst_n", window_names[position]));
            register_write(ADDR_CONTROL, control_word(1, 4'b1111));
            queue_random_frame($sformatf("random frame after the one %s reg_rst_n", window_names[position]), 1, 4'b1111, -1, -1,
                               run_frame);
            start_frame(run_frame);
            wait_frame(run_frame, 32'h0);
        end
    endtask

    task automatic test_gating();
        int first;
        int second;
        load_case("closed_loop");
        enter_phase("both frames' inputs offered while idle");
        queue_frame_inputs(0, 1'b0);
        queue_frame_inputs(1, 1'b0);
        wait_clk(2000);

        enter_phase("weight load while idle");
        apply_setup();
        wait_clk(1000);

        enter_phase("start while idle, last hnew beat held back");
        queue_frame_expect(0, first);
        apply_frame_registers(0);
        sink_pause_beat = frame_first_beat[first] + frame_beats[first] - 1;
        sink_pause_length = 2000;
        start_frame(first);
        wait_frame(first, expected_status(0));

        enter_phase("second frame from inputs offered across the gate closing");
        queue_frame_expect(1, second);
        apply_frame_registers(1);
        start_frame(second);
        wait_frame_rows(second, 1);
        $display("  %s: first row checked", frame_title[second]);
    endtask

    task automatic test_regs();
        logic [31:0] value;
        int first;
        int second;
        int third;
        int fourth;
        enter_phase("reset values");
        expect_register(ADDR_ID, ID_VALUE, "ID");
        expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
        expect_register(ADDR_COMMAND, 32'h0, "COMMAND");
        expect_register(ADDR_STATUS, 32'h0, "STATUS");
        expect_register(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL");
        expect_register(ADDR_POSE_COS, COS_RESET, "POSE_COS");
        expect_register(ADDR_POSE_SIN, 32'h0, "POSE_SIN");
        expect_register(ADDR_POSE_TX, 32'h0, "POSE_TX");
        expect_register(ADDR_POSE_TY, 32'h0, "POSE_TY");
        expect_register(ADDR_WEIGHT_ADDR, 32'h0, "WEIGHT_ADDR");
        expect_register(ADDR_WEIGHT_DATA, 32'h0, "WEIGHT_DATA");
        expect_register(ADDR_FRAME_CYCLES, 32'h0, "FRAME_CYCLES");
        expect_register(10'h00C, 32'h0, "address 0x00C");
        expect_register(10'h012, 32'h0, "address 0x012");
        expect_register(10'h3FF, 32'h0, "address 0x3FF");

        enter_phase("read-back of the RW registers");
        write_and_read_back(ADDR_CONTROL, 32'hA5A5_0375, 32'h0000_0305, "CONTROL");
        write_and_read_back(ADDR_POSE_COS, 32'h1234_8001, 32'h0000_8001, "POSE_COS");
        write_and_read_back(ADDR_POSE_SIN, 32'hFFFF_7FFE, 32'h0000_7FFE, "POSE_SIN");
        write_and_read_back(ADDR_POSE_TX, 32'h0F0F_5A5A, 32'h0000_5A5A, "POSE_TX");
        write_and_read_back(ADDR_POSE_TY, 32'h0000_A5A5, 32'h0000_A5A5, "POSE_TY");
        write_and_read_back(ADDR_WEIGHT_ADDR, 32'hFFFF_F02C, 32'h0000_002C, "WEIGHT_ADDR");

        enter_phase("WEIGHT_ADDR steps on each WEIGHT_DATA write");
        write_and_read_back(ADDR_WEIGHT_DATA, 32'h1111_1111, 32'h0, "WEIGHT_DATA");
        expect_register(ADDR_WEIGHT_ADDR, 32'h0000_002D, "WEIGHT_ADDR after part 4");
        register_write(ADDR_WEIGHT_DATA, 32'h2222_2222);
        expect_register(ADDR_WEIGHT_ADDR, 32'h0000_0030, "WEIGHT_ADDR after part 5");
        for (int part = 0; part < 6; part++) begin
            register_write(ADDR_WEIGHT_DATA, 32'h3333_0000 + part);
        end
        expect_register(ADDR_WEIGHT_ADDR, 32'h0000_0038, "WEIGHT_ADDR after a whole word");

        enter_phase("writes to read-only and unmapped addresses");
        register_write(ADDR_ID, 32'h0);
        register_write(ADDR_STATUS, 32'hFFFF_FFFF);
        register_write(ADDR_MBIST_FAIL, 32'hFFFF_FFFF);
        register_write(ADDR_FRAME_CYCLES, 32'hFFFF_FFFF);
        register_write(10'h3FF, 32'hFFFF_FFFF);
        register_write(ADDR_COMMAND, 32'h0);
        wait_pending_clear();
        expect_register(ADDR_ID, ID_VALUE, "ID after a write");
        expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
        expect_register(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after a write");
        expect_register(ADDR_FRAME_CYCLES, 32'h0, "FRAME_CYCLES after a write");
        expect_register(10'h3FF, 32'h0, "address 0x3FF after a write");
        expect_register(ADDR_COMMAND, 32'h0, "COMMAND after a write");
        expect_register(ADDR_CONTROL, 32'h0000_0305, "CONTROL after other writes");

        enter_phase("memory BIST with good models");
        register_write(ADDR_COMMAND, COMMAND_MBIST);
        register_drain();
        wait_mbist(32'h0, 1'b1);

        enter_phase("eight writes fill the FIFO behind a running frame");
        register_write(ADDR_CONTROL, control_word(1, 4'b1111));
        register_write(ADDR_POSE_COS, COS_RESET);
        register_write(ADDR_POSE_SIN, 32'h0);
        register_write(ADDR_POSE_TX, 32'h0);
        register_write(ADDR_POSE_TY, 32'h0);
        queue_random_frame("first random frame", 1, 4'b1111, -1, -1, first);
        start_frame(first);
        do begin
            wait_reg(8);
            register_read(ADDR_STATUS, value);
        end while (!(value[BUSY] && !value[PENDING]) && sink_received == frame_first_beat[first]);
        if (sink_received != frame_first_beat[first]) begin
            fail("the frame sent hnew beats before STATUS showed it running");
        end
        // Shift 7.5 columns, so that the right halo of stripes 0 and 2 taps a grid column past the window.
        // Stopped stripe 1 must flag nothing.
        queue_random_frame("second random frame", 1, 4'b0101, FEAT, 100, second);
        register_write(ADDR_POSE_COS, 32'h0000_4000);
        register_write(ADDR_POSE_SIN, 32'h0000_0000);
        register_write(ADDR_POSE_TX, 32'h0000_0780);
        register_write(ADDR_POSE_TY, 32'h0000_0000);
        register_write(ADDR_CONTROL, control_word(1, 4'b0101));
        register_write(ADDR_WEIGHT_ADDR, 32'h0);
        register_write(ADDR_WEIGHT_DATA, 32'h1234_5678);
        start_frame(second);
        register_drain();
        if (sink_received >= frame_first_beat[first] + frame_beats[first]) begin
            fail("eight writes did not complete while the frame ran");
        end
        expect_register(ADDR_POSE_TX, 32'h0000_0780, "POSE_TX while its write waits");
        expect_register(ADDR_CONTROL, control_word(1, 4'b0101), "CONTROL while its write waits");
        register_read(ADDR_STATUS, value);
        if (!value[BUSY] || !value[PENDING]) begin
            fail($sformatf("STATUS reads %h with a frame running and writes waiting", value));
        end

        enter_phase("ninth write waits for the frame to end");
        register_write(ADDR_POSE_TX, 32'h0000_0020);
        register_drain();
        if (sink_received < frame_first_beat[first] + frame_beats[first]) begin
            fail($sformatf("ninth write completed with %0d hnew beats of the frame still to come",
                 frame_first_beat[first] + frame_beats[first] - sink_received));
        end
        $display("  ninth write completed after %0d hnew beats", sink_received - frame_first_beat[first]);

        enter_phase("queued START runs the next frame");
        watch_frame_end(second, COUNT_OLD_EDGE);
        wait_frame(second, FRAMING_FEAT | 32'h0000_0050);
        expect_register(ADDR_POSE_TX, 32'h0000_0020, "POSE_TX after the ninth write");

        enter_phase("writes to FRAME_CYCLES are ignored");
        register_write(ADDR_FRAME_CYCLES, 32'h0);
        register_write(ADDR_FRAME_CYCLES, COUNT_LIMIT);
        wait_pending_clear();
        expect_frame_count(second, "after writes to it");

        enter_phase("memory BIST leaves FRAME_CYCLES");
        register_write(ADDR_COMMAND, COMMAND_MBIST);
        register_drain();
        wait_mbist(32'h0, 1'b1);
        expect_frame_count(second, "after BIST");

        enter_phase("START queued behind BIST");
        register_write(ADDR_CONTROL, control_word(1, 4'b1111));
        register_write(ADDR_POSE_COS, COS_RESET);
        register_write(ADDR_POSE_SIN, 32'h0);
        register_write(ADDR_POSE_TX, 32'h0);
        register_write(ADDR_POSE_TY, 32'h0);
        queue_random_frame("third random frame", 1, 4'b1111, HPREV, 5, third);
        register_write(ADDR_COMMAND, COMMAND_MBIST);
        start_frame(third);
        watch_frame_end(third, COUNT_NEW_EDGE);
        wait_frame(third, FRAMING_HPREV);
        expect_register(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after BIST and a frame");

        // Read at the one edge that may return either count, which must still be one of them whole. Hold the
        // last beat 2^14 cycles more, so that the two counts differ in bits above 13 as well as below.
        enter_phase("FRAME_CYCLES read as the fourth frame ends");
        queue_random_frame("fourth random frame", 1, 4'b1111, -1, -1, fourth);
        start_frame(fourth);
        watch_frame_end(fourth, COUNT_OLD_EDGE + 1, 16384);
        wait_frame(fourth, 32'h0);
    endtask

    task automatic test_stalls();
        source_stall_percent[FEAT] = 10 + 10 * (seed % 4);
        source_stall_percent[HPREV] = 40 - 10 * (seed % 4);
        sink_stall_percent = 25;
        source_pause_beat[FEAT] = COLUMNS + 100;
        source_pause_length[FEAT] = 2500;
        source_pause_beat[HPREV] = 3 * COLUMNS / 2;
        source_pause_length[HPREV] = 2500;
        sink_pause_beat = COLUMNS + 61;
        sink_pause_length = 3000;
        $display("  stalls: feat %0d%%, hprev %0d%%, hnew %0d%%, long stalls mid row", source_stall_percent[FEAT],
                 source_stall_percent[HPREV], sink_stall_percent);
        run_case("closed_loop", 1, 2, 1'b0, 1'b0);
    endtask

    task automatic test_mbist();
        string fault;
        int fault_bit;
        logic [31:0] expected_fail;
        logic [31:0] status;
        expected_fail = 32'h0;
        // Take one bit, or a mask where the fault name is a path suffix that several SRAMs share (u_ram names all)
        if ($value$plusargs("sram_fault=%s", fault)) begin
            if ($value$plusargs("mbist_fail_bit=%d", fault_bit)) begin
                expected_fail = 32'h1 << fault_bit;
            end else if (!$value$plusargs("mbist_fail_mask=%h", expected_fail)) begin
                $fatal(1, "+sram_fault needs +mbist_fail_bit=N or +mbist_fail_mask=HEX, the MBIST_FAIL bits of those SRAMs");
            end
            $display("  fault injected in %s, MBIST_FAIL %h expected", fault, expected_fail);
        end
        enter_phase("memory BIST");
        register_write(ADDR_COMMAND, COMMAND_MBIST);
        register_drain();
        wait_mbist(expected_fail, 1'b1);

        // Check the result again after reg_rst_n alone, since the core keeps it
        enter_phase("BIST result after reg_rst_n alone");
        @(negedge reg_clk);
        reset_with_access(1'b0, 1'b1, 1'b0);
        register_read(ADDR_STATUS, status);
        if (!status[MBIST_DONE] || status[MBIST_BUSY]) begin
            fail($sformatf("STATUS reads %h after reg_rst_n alone, expected MBIST_DONE 1 and MBIST_BUSY 0", status));
        end
        expect_register(ADDR_MBIST_FAIL, expected_fail, "MBIST_FAIL after reg_rst_n alone");

        // Check that rst_n alone clears the result
        enter_phase("BIST result after rst_n alone");
        @(negedge reg_clk);
        reset_with_access(1'b1, 1'b0, 1'b0);
        wait_reg(RELEASE_CYCLES);
        expect_register(ADDR_STATUS, 32'h0, "STATUS after rst_n alone");
        expect_register(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after rst_n alone");

        // Run BIST again from the cleared result
        enter_phase("second BIST with weight writes queued behind it");
        load_case("parking");
        register_write(ADDR_COMMAND, COMMAND_MBIST);
        for (int word = 0; word < 4; word++) begin
            write_weight_word(word);
        end
        wait_pending_clear();
        wait_mbist(expected_fail, 1'b0);
    endtask

    // Run two frames of random data just short of the count's limit and just past it. At about 2^26 cycles
    // each they take minutes, so this test is run by hand and not by sign-off.
    task automatic test_frame_saturation();
        int run_frame;
        longint cycles [2];
        cycles[0] = longint'(COUNT_LIMIT) - 1;
        cycles[1] = longint'(COUNT_LIMIT) + 2;
        time_limit_ns = 3.0 * cycles[1] * clk_period_ns;
        register_write(ADDR_CONTROL, control_word(1, 4'b1111));
        foreach (cycles[k]) begin
            enter_phase($sformatf("frame of %0d cycles", cycles[k]));
            queue_random_frame($sformatf("random frame of %0d cycles", cycles[k]), 1, 4'b1111, -1, -1, run_frame);
            start_frame(run_frame);
            hold_frame_end(run_frame, cycles[k]);
            wait_frame(run_frame, 32'h0);
        end
    endtask

    // STATUS order

    function automatic realtime clk_edge_time(longint edge_number);
        return clk_posedge_time + (edge_number - clk_cycle) * clk_period_ns;
    endfunction

    // Measure how many reg_clk edges a read queued after an edge takes to its data edge
    task automatic measure_read_timing();
        realtime queued;
        @(posedge reg_clk);
        #(EDGE_GUARD_NS);
        queued = reg_posedge_time;
        status_read_times.delete();
        repeat (2) begin
            register_queue.push_back({1'b0, ADDR_STATUS, 32'h0});
        end
        register_drain();
        read_data_cycles = int'((status_read_times[0] - queued) / (2.0 * REG_HALF_NS));
        read_spacing_ns = status_read_times[1] - status_read_times[0];
        $display("  a STATUS read takes its data %0d reg_clk edges after it is queued, back-to-back reads %0.1f ns apart",
                 read_data_cycles, read_spacing_ns);
    endtask

    // Poll until the run shows in the given STATUS bit with the FIFO empty
    task automatic wait_run_alone(int bit_index, string name);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            wait_reg(8);
            register_read(ADDR_STATUS, status);
            polls++;
        end while (!(status[bit_index] && !status[PENDING]) && polls < 200);
        if (!status[bit_index] || status[PENDING]) begin
            fail($sformatf("STATUS stays %h, expected %s 1 and PENDING 0", status, name));
        end
    endtask

    task automatic expect_waiting(int bit_index, string name);
        logic [31:0] status;
        register_drain();
        register_read(ADDR_STATUS, status);
        if (!status[bit_index] || !status[PENDING]) begin
            fail($sformatf("STATUS reads %h with a command queued, expected %s 1 and PENDING 1", status, name));
        end
    endtask

    task automatic write_pose();
        register_write(ADDR_POSE_COS, COS_RESET);
        register_write(ADDR_POSE_SIN, 32'h0);
        register_write(ADDR_POSE_TX, 32'h0);
        register_write(ADDR_POSE_TY, 32'h0);
    endtask

    // Hold the frame's last hnew beat until it waits at the port
    task automatic hold_last_beat(int run_frame);
        sink_hold_beat = frame_first_beat[run_frame] + frame_beats[run_frame] - 1;
        poll_frame(run_frame, frame_beats[run_frame] - 1);
        while (!hnew_pending) begin
            @(posedge clk);
        end
    endtask

    // Queue STATUS reads after a reg_clk edge, and let the held last beat go at the clk edge E that puts the
    // first read's data edge nearest the given offset from E. Each reg_clk cycle of delay moves the data edges
    // 0.228 ns against the clk edges, so the best of four delays meets the offset to about 0.12 ns.
    task automatic release_under_reads(int run_frame, real offset);
        real best_error;
        real error;
        realtime data_time;
        longint edge_number;
        longint release_edge;
        int best_delay;
        @(posedge reg_clk);
        #(EDGE_GUARD_NS);
        best_error = 1.0e9;
        best_delay = 0;
        release_edge = 0;
        for (int delay = 0; delay < 4; delay++) begin
            data_time = reg_posedge_time + (delay + read_data_cycles) * 2.0 * REG_HALF_NS;
            edge_number = clk_cycle + longint'($floor((data_time - offset - clk_posedge_time) / clk_period_ns + 0.5));
            error = data_time - clk_edge_time(edge_number) - offset;
            error = (error < 0.0) ? -error : error;
            if (error < best_error) begin
                best_error = error;
                best_delay = delay;
                release_edge = edge_number;
            end
        end

        // Queue the reads
        repeat (best_delay) begin
            @(posedge reg_clk);
            #(EDGE_GUARD_NS);
        end
        status_reads.delete();
        status_read_times.delete();
        repeat (ORDER_READS) begin
            register_queue.push_back({1'b0, ADDR_STATUS, 32'h0});
        end

        // Let the beat go after clk edge E - 1, so that hnew_tready rises at the falling edge ahead of E
        if (clk_cycle >= release_edge - 1) begin
            fail($sformatf("clk edge %0d for the end of %s has already passed", release_edge, frame_title[run_frame]));
        end
        while (clk_cycle < release_edge - 1) begin
            @(posedge clk);
        end
        #(EDGE_GUARD_NS);
        sink_hold_beat = -1;
        register_drain();
        if (frame_end_edge[run_frame] != release_edge) begin
            fail($sformatf("%s ended at clk edge %0d instead of %0d", frame_title[run_frame], frame_end_edge[run_frame], release_edge));
        end
    endtask

    // Queue STATUS reads at the reg_clk edge that puts the first read's data edge nearest the given time
    task automatic queue_reads_at(realtime first_time);
        @(posedge reg_clk);
        #(EDGE_GUARD_NS);
        if (reg_posedge_time + read_data_cycles * 2.0 * REG_HALF_NS > first_time + REG_HALF_NS) begin
            fail($sformatf("STATUS reads for %0.3f ns queued too late", first_time));
        end
        while (reg_posedge_time + read_data_cycles * 2.0 * REG_HALF_NS < first_time - REG_HALF_NS) begin
            @(posedge reg_clk);
            #(EDGE_GUARD_NS);
        end
        status_reads.delete();
        status_read_times.delete();
        repeat (ORDER_READS) begin
            register_queue.push_back({1'b0, ADDR_STATUS, 32'h0});
        end
        register_drain();
    endtask

    // Check that every read shows a run or a waiting command, and keep its offset from the reference edge
    task automatic check_order_reads(string title, realtime reference, bit bist);
        real offset;
        string line;
        line = "";
        if (status_reads.size() != ORDER_READS) begin
            fail($sformatf("%s: %0d STATUS reads completed, expected %0d", title, status_reads.size(), ORDER_READS));
        end
        foreach (status_reads[k]) begin
            offset = status_read_times[k] - reference;
            if (bist) begin
                bist_offsets.push_back(offset);
            end else begin
                end_offsets.push_back(offset);
            end
            line = {line, $sformatf(" %03h@%0.2f", status_reads[k][11:0], offset)};
            if ((status_reads[k] & STATUS_RUNNING) == 32'h0) begin
                fail($sformatf("%s: STATUS reads %h with data taken %0.3f ns after the reference edge, while the queued run has not ended",
                     title, status_reads[k], offset));
            end
        end
        $display("  %s: STATUS@ns%s", title, line);
    endtask

    // Check that the reads of a sweep leave no gap wider than a clk period in the window
    function automatic void check_coverage(string title, bit bist, real low, real high);
        real offsets [$];
        real previous;
        real widest;
        int count;
        if (bist) begin
            offsets = bist_offsets;
        end else begin
            offsets = end_offsets;
        end
        offsets.sort();
        previous = low;
        widest = 0.0;
        count = 0;
        foreach (offsets[k]) begin
            if (offsets[k] >= low && offsets[k] <= high) begin
                widest = (offsets[k] - previous > widest) ? offsets[k] - previous : widest;
                previous = offsets[k];
                count++;
            end
        end
        widest = (high - previous > widest) ? high - previous : widest;
        $display("  %s: %0d reads from %0.1f to %0.1f ns, widest gap %0.3f ns", title, count, low, high, widest);
        if (widest > clk_period_ns) begin
            fail($sformatf("%s: reads leave a gap of %0.3f ns, wider than a clk period", title, widest));
        end
    endfunction

    // Step one STATUS read a step across each clk phase around the end of a frame or BIST run with a command
    // queued behind it. Each step sends back-to-back reads, so its offsets repeat every read spacing.
    task automatic test_status_order();
        int running;
        int next;
        real step;
        real offset;
        longint bist_edges;
        longint edges;
        enter_phase("weights, CONTROL and read timing");
        load_case("parking");
        apply_setup();
        register_write(ADDR_CONTROL, control_word(1, ORDER_STRIPES));
        wait_pending_clear();
        measure_read_timing();
        step = read_spacing_ns / ORDER_STEPS;
        $display("  %0d steps of %0.3f ns, %0d reads a step from %0.1f ns", ORDER_STEPS, step, ORDER_READS, ORDER_FIRST_NS);

        // START behind a frame, each queued frame running the next step
        enter_phase("START queued behind a frame");
        queue_random_frame("START step 0 frame", 1, ORDER_STRIPES, -1, -1, running);
        start_frame(running);
        for (int index = 0; index < ORDER_STEPS; index++) begin
            offset = ORDER_FIRST_NS + index * step;
            wait_run_alone(BUSY, "BUSY");
            queue_random_frame($sformatf("START step %0d frame", index + 1), 1, ORDER_STRIPES, -1, -1, next);
            write_pose();
            start_frame(next);
            hold_last_beat(running);
            expect_waiting(BUSY, "BUSY");
            release_under_reads(running, offset);
            check_order_reads($sformatf("START step %0d, E at clk edge %0d", index, frame_end_edge[running]),
                              frame_last_time[running], 1'b0);
            expect_frame_count(running, $sformatf("after %s", frame_title[running]));
            running = next;
        end
        wait_frame(running, 32'h0);
        check_coverage("START behind a frame, reads after E", 1'b0, ORDER_LOW_NS, ORDER_HIGH_NS);

        // MBIST behind a frame, then START behind that BIST. The BIST end and the START lie a fixed number of
        // clk cycles after E, so the first step measures them and the others place reads around them.
        enter_phase("MBIST queued behind a frame, START queued behind BIST");
        end_offsets.delete();
        bist_edges = -1;
        queue_random_frame("BIST step 0 frame", 1, ORDER_STRIPES, -1, -1, running);
        start_frame(running);
        for (int index = 0; index <= ORDER_STEPS; index++) begin
            offset = ORDER_FIRST_NS + (index % ORDER_STEPS) * step;
            wait_run_alone(BUSY, "BUSY");
            register_write(ADDR_COMMAND, COMMAND_MBIST);
            hold_last_beat(running);
            expect_waiting(BUSY, "BUSY");
            release_under_reads(running, offset);
            check_order_reads($sformatf("MBIST step %0d, E at clk edge %0d", index, frame_end_edge[running]),
                              frame_last_time[running], 1'b0);
            expect_frame_count(running, $sformatf("after %s", frame_title[running]));

            // Queue the next frame behind the BIST run
            queue_random_frame($sformatf("BIST step %0d frame", index + 1), 1, ORDER_STRIPES, -1, -1, next);
            write_pose();
            start_frame(next);
            expect_waiting(MBIST_BUSY, "MBIST_BUSY");
            if (bist_edges >= 0) begin
                queue_reads_at(frame_last_time[running] + bist_edges * clk_period_ns + BIST_FIRST_NS + offset - ORDER_FIRST_NS);
            end
            while (frame_start_edge[next] < 0) begin
                @(posedge clk);
            end
            edges = frame_start_edge[next] - frame_end_edge[running];
            if (bist_edges < 0) begin
                bist_edges = edges;
                $display("  BIST step 0: the frame queued behind BIST has S %0d clk edges after E", edges);
            end else begin
                if (edges != bist_edges) begin
                    $display("  BIST step %0d: S %0d clk edges after E, %0d in step 0", index, edges, bist_edges);
                end
                check_order_reads($sformatf("START behind BIST step %0d, S at clk edge %0d", index, frame_start_edge[next]),
                                  clk_edge_time(frame_start_edge[next]), 1'b1);
            end
            running = next;
        end
        wait_frame(running, 32'h0);
        check_coverage("MBIST behind a frame, reads after E", 1'b0, ORDER_LOW_NS, ORDER_HIGH_NS);
        check_coverage("START behind BIST, reads after S", 1'b1, BIST_LOW_NS, BIST_HIGH_NS);
    endtask

    // Main

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 0.943;
        end
        clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
        for (int stream = 0; stream < 4; stream++) begin
            random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h1234_5678 * (stream + 1);
        end
        $display("langur_bev_tb: test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, clk_period_ns, 2.0 * REG_HALF_NS);

        // Apply both resets from power-up at their minimum length
        clocks_running = 1'b1;
        enter_phase("power-up reset");
        #(RESET_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        reset_release_time = $realtime;
        bench_live = 1'b1;
        wait_reg(RELEASE_CYCLES + 2);

        case (test_name)
            "workload":     test_workload();
            "parking":      test_parking();
            "idle":         test_idle();
            "closed_loop":  test_closed_loop();
            "park_to_full": test_park_to_full();
            "pose":         test_pose();
            "border":       test_border();
            "resets":       test_resets();
            "gating":       test_gating();
            "regs": begin
                test_regs();
                if ($test$plusargs("status_order")) begin
                    test_status_order();
                end
            end
            "stalls":       test_stalls();
            "mbist":        test_mbist();
            "frame_saturation": test_frame_saturation();
            "status_order": test_status_order();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        // Leave time for stray beats to show
        wait_clk(100);
        finish_run();
    end

endmodule
