// Langresse-STC top-level testbench
`timescale 1ns/1ps

module langresse_tb;

  localparam int WORDS_MAX = 1 << 20;
  localparam int CONFIG_MAX = 1024;
  localparam int FRAMES_MAX = 256;
  localparam real PIXEL_HALF_PERIOD = 10.0;
  localparam real SPI_PERIOD = 40.0;
  localparam real SPI_DRIVE_DELAY = 18.0;
  localparam real OUTPUT_SAMPLE_DELAY = 5.0;
  localparam logic [15:0] FILLER_WORD = 16'h8080;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_VERSION = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_SOFT_RESET = 8'h03;
  localparam logic [7:0] REG_BLANK_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_LMS_STEP = 8'h05;
  localparam logic [7:0] REG_TILE_SELECT = 8'h06;
  localparam logic [7:0] REG_TILE_OFFSET = 8'h07;
  localparam logic [7:0] REG_TILE_COEFF = 8'h08;
  localparam logic [7:0] REG_TILE_WHITE = 8'h09;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h0A;
  localparam logic [7:0] REG_IRQ_MASK = 8'h0B;
  localparam logic [7:0] REG_CODE_ERRORS = 8'h0C;
  localparam logic [7:0] REG_FIFO_ERRORS = 8'h0D;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h0E;
  localparam logic [7:0] REG_BIST_STATUS = 8'h0F;
  localparam logic [7:0] REG_FRAME_WIDTH = 8'h10;
  localparam logic [7:0] REG_FRAME_HEIGHT = 8'h11;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h12;
  localparam logic [7:0] REG_STATUS = 8'h13;

  localparam logic [15:0] IRQ_FRAME_DONE = 16'h0001;
  localparam logic [15:0] IRQ_CODE_ERROR = 16'h0002;
  localparam logic [15:0] IRQ_LINE_ERROR = 16'h0004;
  localparam logic [15:0] IRQ_INPUT_OVERFLOW = 16'h0008;
  localparam logic [15:0] IRQ_EARLY_FRAME = 16'h0010;
  localparam logic [15:0] IRQ_BIST_DONE = 16'h0020;
  localparam logic [15:0] IRQ_COMMIT_LATE = 16'h0040;
  localparam logic [15:0] IRQ_ERRORS = 16'h005E;
  localparam logic [15:0] IRQ_ALL = 16'h007F;

  localparam logic [15:0] STATUS_READY = 16'h0001;
  localparam logic [15:0] STATUS_FRAME_OPEN = 16'h0002;
  localparam logic [15:0] STATUS_FLUSHING = 16'h0004;
  localparam logic [15:0] STATUS_BIST_RUNNING = 16'h0008;

  localparam int COMMIT_LATE_GAP = 55;

  localparam int SOC_QUIET = 0;
  localparam int SOC_COMPARE = 1;
  localparam int SOC_STRUCTURE = 2;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic pix_in_clk = 1'b0;
  logic pix_in_valid = 1'b0;
  logic [15:0] pix_in_data = 16'h0000;
  wire pix_out_clk;
  wire pix_out_valid;
  wire [15:0] pix_out_data;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;

  langresse dut (
    .pix_in_data(pix_in_data),
    .pix_in_clk(pix_in_clk),
    .pix_in_valid(pix_in_valid),
    .pix_out_data(pix_out_data),
    .pix_out_clk(pix_out_clk),
    .pix_out_valid(pix_out_valid),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // Run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  string case_names [$];
  real core_period = 8.696;
  real input_delay = 6.5;
  real reset_length = 100.0;
  real reset_to_select = 50.0;
  real watchdog_us = 5000.0;
  int unsigned seed = 1;
  int sweep_points = 16;
  int errors = 0;

  // Front end state
  logic [19:0] stim [WORDS_MAX];
  int stim_key [WORDS_MAX];
  int stim_length = 0;
  int stim_index = 0;
  int idle_left = 0;
  bit stim_active = 1'b0;
  bit stim_done = 1'b0;
  bit stop_request = 1'b0;
  bit filler_on = 1'b0;
  bit pixel_clock_on = 1'b1;
  bit core_clock_on = 1'b1;
  logic [15:0] last_input_word = 16'h1111;
  longint stim_edges = 0;
  int frame_line_edges [FRAMES_MAX];
  int frame_widths [FRAMES_MAX];
  int frame_heights [FRAMES_MAX];
  real frame_end_time [FRAMES_MAX];
  int expected_frame_end [FRAMES_MAX];
  int expected_frames = 0;
  int input_frames = 0;
  int input_last_width = 0;
  int input_last_height = 0;
  int pixels_offered = 0;
  real input_time [int];
  real traffic_start = 0.0;
  real traffic_end = 0.0;

  // SoC state
  logic [15:0] expected [WORDS_MAX];
  int expected_length = 0;
  int expected_index = 0;
  int soc_mode = SOC_QUIET;
  int mismatches = 0;
  int unexpected_words = 0;
  int pixels_matched = 0;
  int idle_data_errors = 0;
  logic [15:0] out_previous [3];
  int out_frame = 0;
  int out_y = 0;
  int out_x = 0;
  bit out_in_line = 1'b0;
  int out_pixels = 0;
  int out_lines = 0;
  int out_frames = 0;
  int out_frame_lines [FRAMES_MAX];
  int out_lines_in_frame = 0;
  int out_width_expected = 0;
  int out_width_errors = 0;

  // Latency state
  bit latency_on = 1'b0;
  int latency_checked = 0;
  int latency_violations = 0;
  real latency_worst_cycles = -1.0e9;
  string latency_worst_place = "none";

  // Configuration of the current case
  logic [23:0] config_words [CONFIG_MAX];
  int config_length = 0;

  // Tile-state words expected after the case
  localparam int TILES_MAX = 256;
  logic [63:0] tile_words [TILES_MAX];
  int tile_length = 0;

  // Pins driven by the test itself instead of the front end
  bit manual_input = 1'b0;

  // Reset and check windows
  bit checking_outputs = 1'b0;
  bit datapath_hold = 1'b0;
  bit sweep_reset_done = 1'b0;
  int output_clock_edges = 0;
  real reset_fall_time = 0.0;
  int reset_output_errors = 0;

  // Tile commit late is an error except where a test provokes it
  bit commit_late_allowed = 1'b0;
  int commit_late_reports = 0;
  bit commit_late_watch = 1'b0;
  real commit_late_time = -1.0;

  // Output clock phases
  real out_clock_change = 0.0;
  logic out_clock_level = 1'bx;
  real out_clock_check_from = 0.0;
  int out_clock_phases = 0;
  int out_clock_short = 0;
  real out_clock_shortest = 1.0e9;

  // Report an error
  task automatic fail(input string text);
    errors++;
    if (errors <= 60) $display("ERROR at %0.1f ns: %s", $realtime, text);
  endtask

  // Print the verdict and stop
  task automatic finish_run();
    logic [15:0] data;
    if (idle_data_errors > 0) fail($sformatf("%0d idle output words carried nonzero data", idle_data_errors));
    if (rst_n === 1'b1 && test_mode === 1'b0) spi_read(REG_IRQ_STATUS, data);
    $display("output clock: %0d phases checked, %0d short, shortest %0.3f ns", out_clock_phases, out_clock_short, out_clock_shortest);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Split a comma-separated list of case names
  task automatic split_names(input string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  // Read plusargs
  task automatic read_settings();
    string list;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.696;
    if (!$value$plusargs("input_delay_ns=%f", input_delay)) input_delay = 6.5;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 5000.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("sweep=%d", sweep_points)) sweep_points = 16;
    if ($value$plusargs("cases=%s", list)) split_names(list);
    if (!$value$plusargs("case_folder=%s", case_folder)) case_folder = "tests/cases";
    if (input_delay < 1.0 || input_delay > 6.5) begin
      fail($sformatf("input delay %0.2f ns lies outside the front end's 1.0 to 6.5 ns", input_delay));
      input_delay = 6.5;
    end
    void'($urandom(seed));
    $display("bench: core clock %0.3f ns, input delay %0.1f ns, seed %0d", core_period, input_delay, seed);
  endtask

  // Fill in default case names
  task automatic default_cases(input string name);
    if (case_names.size() == 0) case_names.push_back(name);
  endtask

  // Core clock
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      if (core_clock_on) clk = ~clk;
    end
  endtask

  // Pixel clock from the front end
  task automatic run_pixel_clock();
    #($urandom_range(0, 9999) / 1000.0);
    forever begin
      #(PIXEL_HALF_PERIOD);
      if (pixel_clock_on) pix_in_clk = ~pix_in_clk;
    end
  endtask

  // Watchdog
  task automatic run_watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run passed %0.0f us", watchdog_us));
    finish_run();
  endtask

  // Track the last fall of rst_n
  task automatic run_reset_tracker();
    forever begin
      @(negedge rst_n);
      reset_fall_time = $realtime;
    end
  endtask

  // Check ports held in reset and outputs known
  task automatic run_monitors();
    forever begin
      @(posedge clk);
      if (rst_n === 1'b0 && $realtime - reset_fall_time > 2.0) begin
        if (pix_out_valid !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0) begin
          reset_output_errors++;
          if (reset_output_errors <= 3)
            fail($sformatf("while rst_n is low: pix_out_valid %b irq %b spi_miso %b", pix_out_valid, irq, spi_miso));
        end
      end
      if (datapath_hold && pix_out_valid !== 1'b0) begin
        reset_output_errors++;
        if (reset_output_errors <= 3) fail("an output word left while the datapath was held in reset");
      end
      if (checking_outputs && $isunknown({pix_out_valid, pix_out_clk, pix_out_data, spi_miso, irq}))
        fail("an output is unknown after reset");
    end
  endtask

  // Check every phase of pix_out_clk against half a pix_in_clk period.
  // A level is taken 1 ps after each change, so a zero-width step between
  // delta cycles is no phase.
  task automatic run_output_clock_monitor();
    real now;
    real phase;
    logic level;
    forever begin
      @(pix_out_clk);
      now = $realtime;
      #(0.001);
      level = pix_out_clk;
      if (level === out_clock_level) continue;
      phase = now - out_clock_change;
      if (checking_outputs && !test_mode && !$isunknown({level, out_clock_level}) && out_clock_change >= out_clock_check_from) begin
        out_clock_phases++;
        if (phase < out_clock_shortest) out_clock_shortest = phase;
        if (phase < PIXEL_HALF_PERIOD - 0.5) begin
          out_clock_short++;
          if (out_clock_short <= 5)
            fail($sformatf("pix_out_clk %s phase of %0.3f ns, shorter than half the pix_in_clk period less 0.5 ns",
                           out_clock_level ? "high" : "low", phase));
        end
      end
      out_clock_level = level;
      out_clock_change = now;
    end
  endtask

  // Start the phase check anew after test mode or an unchecked window
  task automatic run_test_mode_tracker();
    forever begin
      @(test_mode or checking_outputs);
      out_clock_check_from = $realtime + 0.01;
    end
  endtask

  // Code word checks
  function automatic bit code_word_valid(input logic [15:0] word);
    logic f;
    logic v;
    logic h;
    f = word[6];
    v = word[5];
    h = word[4];
    return word[15:8] == word[7:0] && word[7] && word[3] == (v ^ h) && word[2] == (f ^ h) && word[1] == (f ^ v) && word[0] == (f ^ v ^ h);
  endfunction

  // Count a flushed line as at least W + 12 words, because flushed lines leave back to back
  function automatic real line_time(input int frame, input bit flushed);
    real period;
    if (frame < 0 || frame >= FRAMES_MAX) return 0.0;
    period = frame_line_edges[frame] * PIXEL_HALF_PERIOD;
    if (flushed && period < (frame_widths[frame] + 12) * PIXEL_HALF_PERIOD) period = (frame_widths[frame] + 12) * PIXEL_HALF_PERIOD;
    return period;
  endfunction

  function automatic int pixel_key(input int frame, input int y, input int x);
    return ((frame & 127) << 24) | ((y & 4095) << 12) | (x & 4095);
  endfunction

  // Find the next valid input entry after index
  function automatic int next_valid(input int index);
    for (int i = index + 1; i < stim_length; i++)
      if (stim[i][16]) return i;
    return -1;
  endfunction

  // Mark the input pixels with their positions and the frame end codes with their frames
  task automatic classify_input();
    int frame = -1;
    bit open = 1'b0;
    bit in_line = 1'b0;
    int y = 0;
    int x = 0;
    int width = 0;
    longint position = 0;
    longint line0_position = 0;
    int i = 0;
    int second;
    int third;
    int fourth;
    logic [15:0] word;
    logic [7:0] code;
    pixels_offered = 0;
    input_frames = 0;
    for (int j = 0; j < FRAMES_MAX; j++) begin
      frame_line_edges[j] = 0;
      frame_widths[j] = 0;
      frame_heights[j] = 0;
      frame_end_time[j] = -1.0;
    end
    for (int j = 0; j < stim_length; j++) stim_key[j] = -1;
    while (i < stim_length) begin
      if (!stim[i][16]) begin
        position += stim[i][15:0];
        i++;
        continue;
      end
      word = stim[i][15:0];
      second = next_valid(i);
      third = second < 0 ? -1 : next_valid(second);
      fourth = third < 0 ? -1 : next_valid(third);
      if (word == 16'hFFFF && fourth >= 0 && stim[second][15:0] == 16'h0000 && stim[third][15:0] == 16'h0000
          && code_word_valid(stim[fourth][15:0])) begin
        for (int j = i; j < fourth; j++) position += stim[j][16] ? 1 : stim[j][15:0];
        code = stim[fourth][7:0];
        if (!code[5] && !code[4]) begin
          if (!open) begin
            open = 1'b1;
            frame++;
            y = 0;
            width = 0;
            line0_position = position;
          end else begin
            y++;
            if (y == 1 && frame < FRAMES_MAX) frame_line_edges[frame] = int'(position - line0_position);
          end
          in_line = 1'b1;
          x = 0;
        end else if (!code[5] && code[4]) begin
          if (in_line && y == 0) width = x > 4096 ? 4096 : x;
          in_line = 1'b0;
        end else if (open) begin
          open = 1'b0;
          in_line = 1'b0;
          if (frame < FRAMES_MAX) begin
            stim_key[fourth] = -2 - frame;
            frame_widths[frame] = width;
            frame_heights[frame] = y + 1;
          end
          input_frames++;
          input_last_width = width;
          input_last_height = y + 1;
        end
        position++;
        i = fourth + 1;
        continue;
      end
      if (in_line) begin
        if (y == 0 || x < width) begin
          stim_key[i] = pixel_key(frame, y, x);
          pixels_offered++;
        end
        x++;
      end
      position++;
      i++;
    end
    stim_edges = position;
  endtask

  // Load a case from tests/cases
  task automatic load_case(input string name);
    int file;
    int value;
    string path;
    stim_length = 0;
    expected_length = 0;
    config_length = 0;

    path = {case_folder, "/", name, ".in"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fscanf(file, "%h", value) == 1) begin
      if (value == 32'hFFFFF) break;
      if (value > 32'h1FFFF || stim_length >= WORDS_MAX) begin
        fail($sformatf("%s: entry %0d (%h) is malformed or beyond the bench's %0d", path, stim_length, value, WORDS_MAX));
        break;
      end
      stim[stim_length] = value[19:0];
      stim_length++;
    end
    if (value != 32'hFFFFF) fail({path, " does not end with FFFFF"});
    $fclose(file);

    path = {case_folder, "/", name, ".out"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fscanf(file, "%h", value) == 1) begin
      if (value == 32'hFFFFF) break;
      if (value > 32'hFFFF || expected_length >= WORDS_MAX) begin
        fail($sformatf("%s: word %0d (%h) is malformed", path, expected_length, value));
        break;
      end
      expected[expected_length] = value[15:0];
      expected_length++;
    end
    if (value != 32'hFFFFF) fail({path, " does not end with FFFFF"});
    $fclose(file);
    expected_frames = 0;
    for (int i = 3; i < expected_length; i++)
      if (expected[i] == 16'hB6B6 && expected[i - 1] == 16'h0000 && expected[i - 2] == 16'h0000 && expected[i - 3] == 16'hFFFF
          && expected_frames < FRAMES_MAX) begin
        expected_frame_end[expected_frames] = i + 1;
        expected_frames++;
      end

    path = {case_folder, "/", name, ".cfg"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fscanf(file, "%h", value) == 1 && config_length < CONFIG_MAX) begin
      config_words[config_length] = value[23:0];
      config_length++;
    end
    $fclose(file);

    // Read the expected tile-state words, which only some cases have
    tile_length = 0;
    path = {case_folder, "/", name, ".tiles"};
    file = $fopen(path, "r");
    if (file != 0) begin
      logic [63:0] word;
      while ($fscanf(file, "%h", word) == 1 && word != 64'hFFFFF && tile_length < TILES_MAX) begin
        tile_words[tile_length] = word;
        tile_length++;
      end
      if (word != 64'hFFFFF) fail({path, " does not end with FFFFF"});
      $fclose(file);
    end

    classify_input();
    $display("case %s: %0d input entries, %0d edges, %0d pixel pairs in %0d frames, %0d output words, %0d register writes, %0d tile words",
             name, stim_length, stim_edges, pixels_offered, input_frames, expected_length, config_length, tile_length);
  endtask

  // Drive one word per pixel clock edge
  task automatic finish_stimulus();
    stim_active = 1'b0;
    stim_done = 1'b1;
    traffic_end = $realtime;
  endtask

  task automatic drive_next_word();
    logic [19:0] entry;
    if (manual_input) return;
    if (stim_active && stop_request && last_input_word != 16'hFFFF && last_input_word != 16'h0000) begin
      stim_active = 1'b0;
      idle_left = 0;
    end
    if (stim_active && idle_left > 0) begin
      idle_left--;
      pix_in_valid = 1'b0;
      pix_in_data = 16'h0000;
      if (idle_left == 0 && stim_index >= stim_length) finish_stimulus();
      return;
    end
    while (stim_active && stim_index < stim_length) begin
      entry = stim[stim_index];
      stim_index++;
      if (entry[16]) begin
        pix_in_valid = 1'b1;
        pix_in_data = entry[15:0];
        last_input_word = entry[15:0];
        if (stim_key[stim_index - 1] >= 0) input_time[stim_key[stim_index - 1]] = $realtime;
        else if (stim_key[stim_index - 1] <= -2) frame_end_time[-2 - stim_key[stim_index - 1]] = $realtime;
        if (stim_index >= stim_length) finish_stimulus();
        return;
      end
      if (entry[15:0] != 16'h0000) begin
        idle_left = entry[15:0] - 1;
        pix_in_valid = 1'b0;
        pix_in_data = 16'h0000;
        if (idle_left == 0 && stim_index >= stim_length) finish_stimulus();
        return;
      end
    end
    if (stim_active) finish_stimulus();
    pix_in_valid = filler_on;
    pix_in_data = filler_on ? FILLER_WORD : 16'h0000;
  endtask

  task automatic run_front_end();
    forever begin
      @(pix_in_clk);
      #(input_delay);
      drive_next_word();
    end
  endtask

  // Track output positions, lines and frames
  task automatic end_output_line();
    if (out_width_expected > 0 && out_x != out_width_expected) begin
      out_width_errors++;
      if (out_width_errors <= 3) fail($sformatf("output line %0d of frame %0d has %0d pixels, not %0d", out_y, out_frame, out_x, out_width_expected));
    end
    out_y++;
    out_lines++;
    out_lines_in_frame++;
  endtask

  task automatic check_latency(input real launch);
    int key;
    real line;
    real beyond;
    key = pixel_key(out_frame, out_y, out_x);
    if (!input_time.exists(key) || out_frame >= FRAMES_MAX) return;
    line = line_time(out_frame, out_y >= frame_heights[out_frame] - 2);
    beyond = (launch - input_time[key] - 2.0 * line) / core_period;
    latency_checked++;
    if (beyond > latency_worst_cycles) begin
      latency_worst_cycles = beyond;
      latency_worst_place = $sformatf("frame %0d, line %0d, column %0d", out_frame, out_y, out_x);
    end
    if (beyond > 44.0) begin
      latency_violations++;
      if (latency_violations <= 5)
        fail($sformatf("pixel (frame %0d, line %0d, column %0d) left %0.1f core cycles after two line times, over 44",
                       out_frame, out_y, out_x, beyond));
    end
  endtask

  task automatic parse_output_word(input logic [15:0] word, input real launch, output bit pixel);
    bit code;
    pixel = 1'b0;
    code = out_previous[2] == 16'hFFFF && out_previous[1] == 16'h0000 && out_previous[0] == 16'h0000 && code_word_valid(word);
    if (code) begin
      case (word[5:4])
        2'b00: begin
          out_in_line = 1'b1;
          out_x = 0;
        end
        2'b01: begin
          if (out_in_line) end_output_line();
          out_in_line = 1'b0;
        end
        2'b10: begin
          if (out_frames < FRAMES_MAX) out_frame_lines[out_frames] = out_lines_in_frame;
          out_frames++;
          out_frame++;
          out_y = 0;
          out_lines_in_frame = 0;
          out_in_line = 1'b0;
        end
        default: ;
      endcase
    end else if (out_in_line && word != 16'hFFFF && word != 16'h0000) begin
      if (latency_on) check_latency(launch);
      pixel = 1'b1;
      out_x++;
      out_pixels++;
    end
    out_previous[2] = out_previous[1];
    out_previous[1] = out_previous[0];
    out_previous[0] = word;
  endtask

  // Take each output word half a bit period after its launch edge
  task automatic take_word(input logic valid, input logic [15:0] data, input real launch);
    bit pixel;
    if (!checking_outputs) return;
    if (!valid) begin
      if (data !== 16'h0000 && checking_outputs) idle_data_errors++;
      return;
    end
    parse_output_word(data, launch, pixel);
    if (soc_mode == SOC_COMPARE) begin
      if (expected_index >= expected_length) begin
        unexpected_words++;
        if (unexpected_words <= 3) fail($sformatf("output word %0d (%h) is beyond the %0d expected", expected_index, data, expected_length));
      end else if (data !== expected[expected_index]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("output word %0d is %h, expected %h (frame %0d, line %0d, column %0d)",
                         expected_index, data, expected[expected_index], out_frame, out_y, out_x));
      end else if (pixel) begin
        pixels_matched++;
      end
      expected_index++;
    end else if (soc_mode == SOC_QUIET) begin
      unexpected_words++;
      if (unexpected_words <= 3) fail($sformatf("output word %h left while none was due", data));
    end
  endtask

  task automatic run_soc();
    real launch;
    forever begin
      @(pix_out_clk);
      output_clock_edges++;
      launch = $realtime;
      #(OUTPUT_SAMPLE_DELAY);
      take_word(pix_out_valid, pix_out_data, launch);
    end
  endtask

  // Reset the SoC counters for a new stream
  task automatic reset_soc(input int mode);
    soc_mode = mode;
    expected_index = 0;
    mismatches = 0;
    unexpected_words = 0;
    pixels_matched = 0;
    out_previous[0] = 16'h1111;
    out_previous[1] = 16'h1111;
    out_previous[2] = 16'h1111;
    out_frame = 0;
    out_y = 0;
    out_x = 0;
    out_in_line = 1'b0;
    out_pixels = 0;
    out_lines = 0;
    out_frames = 0;
    out_lines_in_frame = 0;
    out_width_errors = 0;
    latency_checked = 0;
    latency_violations = 0;
    latency_worst_cycles = -1.0e9;
  endtask

  // Start the loaded stimulus
  task automatic start_stimulus();
    input_time.delete();
    stim_index = 0;
    idle_left = 0;
    stop_request = 1'b0;
    stim_done = 1'b0;
    last_input_word = 16'h1111;
    @(pix_in_clk);
    traffic_start = $realtime;
    stim_active = 1'b1;
  endtask

  // Stop the stimulus at the next word outside a code
  task automatic stop_stimulus();
    if (!stim_active) return;
    stop_request = 1'b1;
    wait (!stim_active);
    stop_request = 1'b0;
  endtask

  // SPI controller in mode 0
  real spi_delay = SPI_DRIVE_DELAY;

  task automatic spi_frame(input int edges, input logic [39:0] bits, output logic [39:0] received, output bit aborted,
                           input int stop_after);
    int count;
    bit reset_at_start;
    received = 40'h0;
    aborted = 1'b0;
    reset_at_start = !rst_n;
    count = stop_after >= 0 && stop_after < edges ? stop_after : edges;
    spi_cs_n = 1'b0;
    spi_mosi = bits[edges - 1];
    #(SPI_PERIOD - spi_delay);
    for (int e = 0; e < count; e++) begin
      received = {received[38:0], spi_miso};
      spi_sclk = 1'b1;
      #(spi_delay);
      if (e < count - 1) spi_mosi = bits[edges - 2 - e];
      #(SPI_PERIOD / 2.0 - spi_delay);
      spi_sclk = 1'b0;
      #(SPI_PERIOD / 2.0);
      if (!rst_n && !reset_at_start && e < count - 1) begin
        aborted = 1'b1;
        break;
      end
    end
    aborted = aborted || count < edges;

    // Raise spi_cs_n after the next idle rising edge and hold it high one SPI period
    #(spi_delay);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [15:0] data);
    logic [39:0] received;
    logic [15:0] status;
    bit aborted;

    // Look at the tile commit late bit before a write can clear it
    if (address == REG_IRQ_STATUS && data[6] && rst_n === 1'b1) spi_read(REG_IRQ_STATUS, status);
    spi_frame(32, {8'h00, 8'h02, address, data}, received, aborted, -1);
    if (received[31:0] !== 32'h0) fail($sformatf("spi_miso was not 0 during a write to %h: %h", address, received[31:0]));
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [15:0] data);
    logic [39:0] received;
    bit aborted;
    spi_frame(40, {8'h03, address, 8'h00, 16'h0000}, received, aborted, -1);
    data = received[15:0];
    if (!aborted && received[39:16] !== 24'h0) fail($sformatf("spi_miso was not 0 ahead of the data of a read of %h: %h", address, received[39:16]));
    if (address == REG_IRQ_STATUS && data[6] === 1'b1 && !commit_late_allowed) begin
      commit_late_reports++;
      if (commit_late_reports <= 3) fail($sformatf("IRQ_STATUS reads %h: tile commit late with every tile row at the stated length", data));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask, input string what);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Poll STATUS until the datapath is ready
  task automatic wait_ready(input real limit_us);
    logic [15:0] status;
    real start;
    start = $realtime;
    forever begin
      spi_read(REG_STATUS, status);
      if (status[0] === 1'b1) return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("STATUS.ready did not rise within %0.0f us (STATUS %h)", limit_us, status));
        return;
      end
      #(1000.0);
    end
  endtask

  // Pulse rst_n for its minimum length and wait the least time to spi_cs_n falling
  task automatic pulse_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    #(reset_to_select);
  endtask

  // Apply the case's register writes
  task automatic apply_config();
    for (int i = 0; i < config_length; i++) spi_write(config_words[i][23:16], config_words[i][15:0]);
  endtask

  // Longest input line time of the loaded stimulus
  function automatic real longest_line_time();
    int longest = 0;
    for (int i = 0; i < FRAMES_MAX; i++)
      if (frame_line_edges[i] > longest) longest = frame_line_edges[i];
    return longest * PIXEL_HALF_PERIOD;
  endfunction

  // Wait for the whole stimulus and every expected word
  task automatic wait_case_end(input string name, input bit stop_clock);
    real limit;
    real run_on;
    limit = $realtime + stim_edges * PIXEL_HALF_PERIOD + 200000.0;
    if (stop_clock) begin
      for (int f = 0; f < input_frames && f < FRAMES_MAX; f++) begin
        while (frame_end_time[f] < traffic_start && $realtime < limit) #(100.0);
        run_on = 2.0 * line_time(f, 1'b1) + 44.0 * core_period;
        #(frame_end_time[f] + run_on - $realtime);
        pixel_clock_on = 1'b0;
        #(2000.0);
        if (f >= expected_frames || expected_index < expected_frame_end[f])
          fail($sformatf("case %s: %0d of the %0d output words up to the end of frame %0d had left when the pixel clock stopped %0.1f ns after its end code",
                         name, expected_index, f < expected_frames ? expected_frame_end[f] : -1, f, run_on));
        else
          $display("case %s: frame %0d delivered when the pixel clock stopped %0.1f ns after its end code", name, f, run_on);
        pixel_clock_on = 1'b1;
      end
    end
    while (!stim_done && $realtime < limit) #(1000.0);
    if (!stim_done) fail($sformatf("case %s: the stimulus did not finish", name));
    limit = $realtime + 3.0 * longest_line_time() + 100000.0;
    while (expected_index < expected_length && $realtime < limit) #(500.0);
    #(2000.0);
  endtask

  // Report the case and check the register view of a clean stream
  task automatic report_case(input string name, input bit clean);
    logic [15:0] data;
    if (expected_index < expected_length)
      fail($sformatf("case %s: %0d of %0d output words arrived", name, expected_index, expected_length));
    $display("case %s: %0d words compared, %0d differ, %0d extra", name, expected_index, mismatches, unexpected_words);
    spi_read(REG_IRQ_STATUS, data);
    if (!clean) return;
    expect_register(REG_IRQ_STATUS, 16'h0000, IRQ_ERRORS, {"error flags after clean case ", name});
    expect_register(REG_CODE_ERRORS, 16'h0000, 16'hFFFF, {"code errors after clean case ", name});
    expect_register(REG_FIFO_ERRORS, 16'h0000, 16'hFFFF, {"FIFO errors after clean case ", name});
    expect_register(REG_FRAME_COUNT, 16'(input_frames), 16'hFFFF, {"frame count after case ", name});
    if (input_frames > 0) begin
      expect_register(REG_FRAME_WIDTH, 16'(input_last_width), 16'h1FFF, {"frame width after case ", name});
      expect_register(REG_FRAME_HEIGHT, 16'(input_last_height), 16'h1FFF, {"frame height after case ", name});
    end
  endtask

  // Read back every listed tile-state word of both faces
  task automatic check_tiles(input string name);
    for (int i = 0; i < tile_length; i++) begin
      string what;
      what = $sformatf("case %s: TILE_SELECT %h", name, tile_words[i][63:48]);
      spi_write(REG_TILE_SELECT, tile_words[i][63:48]);
      expect_register(REG_TILE_OFFSET, tile_words[i][47:32], 16'h031F, {what, " offset"});
      expect_register(REG_TILE_COEFF, tile_words[i][31:16], 16'h0FFF, {what, " coefficient"});
      expect_register(REG_TILE_WHITE, tile_words[i][15:0], 16'hFFFF, {what, " paper white"});
    end
    if (tile_length > 0) $display("case %s: %0d tile-state words read back", name, tile_length);
  endtask

  // Play one loaded case with the datapath ready
  task automatic play_case(input string name, input bit latency, input bit stop_clock, input bit clean);
    apply_config();
    reset_soc(SOC_COMPARE);
    latency_on = latency;
    start_stimulus();
    wait_case_end(name, stop_clock);
    latency_on = 1'b0;
    soc_mode = SOC_QUIET;
    report_case(name, clean);
    check_tiles(name);
  endtask

  // Play every listed case from a fresh reset
  task automatic play_listed_cases(input bit latency, input bit stop_clock, input bit clean);
    foreach (case_names[i]) begin
      load_case(case_names[i]);
      if (i > 0) pulse_reset(reset_length);
      wait_ready(100.0);
      play_case(case_names[i], latency, stop_clock, clean);
    end
  endtask

  // Power-on reset at its minimum length
  task automatic power_on();
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    checking_outputs = 1'b1;
    #(reset_to_select);
  endtask

  // Synthetic stimulus
  task automatic add_word(input logic [15:0] word);
    stim[stim_length] = {4'h1, word};
    stim_length++;
  endtask

  task automatic add_idle(input int edges);
    int left = edges;
    while (left > 0) begin
      stim[stim_length] = {4'h0, 16'(left > 65535 ? 65535 : left)};
      stim_length++;
      left -= 65535;
    end
  endtask

  task automatic add_code(input logic [7:0] code);
    add_word(16'hFFFF);
    add_word(16'h0000);
    add_word(16'h0000);
    add_word({code, code});
  endtask

  task automatic add_line(input int width, input int y, input int pattern);
    add_code(8'h80);
    for (int x = 0; x < width; x++)
      add_word({8'(8'h30 + (x * 7 + y * 3 + pattern) % 160), 8'(8'h40 + (x * 5 + y * 11 + pattern) % 150)});
    add_code(8'h9D);
  endtask

  task automatic add_frame(input int width, input int height, input int hblank, input int pattern, input int long_line,
                           input int short_line, input bit blanking);
    for (int y = 0; y < height; y++) begin
      add_line(y == long_line ? width + 6 : y == short_line ? width - 5 : width, y, pattern);
      add_idle(hblank);
    end
    add_code(8'hAB);
    add_code(8'hB6);
    if (blanking) add_idle(2 * (width + 8 + hblank) + 200);
  endtask

  task automatic add_flat_frame(input int width, input int height, input logic [15:0] word);
    for (int y = 0; y < height; y++) begin
      add_code(8'h80);
      for (int x = 0; x < width; x++) add_word(word);
      add_code(8'h9D);
      add_idle(8);
    end
    add_code(8'hAB);
    add_code(8'hB6);
  endtask

  // Play the synthetic stimulus and check its output structure
  task automatic play_synthetic(input string what, input int width, input int frames, input int lines);
    classify_input();
    expected_length = 0;
    reset_soc(SOC_STRUCTURE);
    out_width_expected = width;
    start_stimulus();
    wait (stim_done);
    #(3.0 * longest_line_time() + 5000.0);
    out_width_expected = 0;
    soc_mode = SOC_QUIET;
    $display("%s: %0d output frames, %0d lines, %0d pixels", what, out_frames, out_lines, out_pixels);
    if (frames >= 0 && out_frames != frames) fail($sformatf("%s: %0d output frames, expected %0d", what, out_frames, frames));
    if (lines >= 0 && out_lines != lines) fail($sformatf("%s: %0d output lines, expected %0d", what, out_lines, lines));
  endtask

  // Wait until the output is under way
  task automatic wait_mid_output(input int words);
    real limit;
    limit = $realtime + stim_edges * PIXEL_HALF_PERIOD;
    while (expected_index < words && !stim_done && $realtime < limit) #(100.0);
    if (expected_index < words) fail($sformatf("output had not reached word %0d", words));
  endtask

  // Runs on model cases
  task automatic test_workload();
    real cycles;
    default_cases("workload");
    power_on();
    play_listed_cases(1'b0, 1'b0, 1'b1);
    cycles = (traffic_end - traffic_start) / core_period;
    $display("FIGURE workload_start_ns %0.0f", traffic_start);
    $display("FIGURE workload_end_ns %0.0f", traffic_end);
    $display("FIGURE cycles %0d", int'(cycles));
  endtask

  task automatic test_throughput();
    longint offered = 0;
    longint delivered = 0;
    default_cases("throughput");
    power_on();
    foreach (case_names[i]) begin
      load_case(case_names[i]);
      if (i > 0) pulse_reset(reset_length);
      wait_ready(100.0);
      play_case(case_names[i], 1'b0, 1'b0, 1'b1);
      offered += pixels_offered;
      delivered += pixels_matched;
    end
    if (offered == 0) fail("the throughput cases offer no pixel pairs");
    else begin
      $display("throughput: %0d of %0d pixel pairs delivered with the core clock at %0.3f ns", delivered, offered, core_period);
      $display("FIGURE throughput_pct %0.2f", 100.0 * delivered / offered);
    end
  endtask

  task automatic test_latency();
    default_cases("latency");
    power_on();
    play_listed_cases(1'b1, 1'b0, 1'b1);
    if (latency_checked == 0) fail("no output pixel was matched to its input for latency");
    $display("latency: %0d pixels, worst %0.1f core cycles beyond two line times at %s, bound 44", latency_checked, latency_worst_cycles,
             latency_worst_place);
  endtask

  task automatic test_flush();
    default_cases("flush");
    power_on();
    play_listed_cases(1'b1, 1'b1, 1'b1);
    $display("flush: worst latency %0.1f core cycles beyond two line times at %s", latency_worst_cycles, latency_worst_place);
    padded_lines();
  endtask

  // Pad short and empty lines up to W while the core never waits for input
  // The padding of line y+2 releases line y, so without pacing it overruns the output FIFO.
  task automatic padded_lines();
    $display("flush: padded lines with long idle gaps after every line");
    load_case("padding");
    pulse_reset(reset_length);
    wait_ready(100.0);
    play_case("padding", 1'b1, 1'b1, 1'b0);
    $display("flush: padded lines, worst latency %0.1f core cycles beyond two line times at %s", latency_worst_cycles,
             latency_worst_place);
    expect_register(REG_FIFO_ERRORS, 16'h0000, 16'hFFFF, "FIFO errors after padded lines");
    expect_register(REG_CODE_ERRORS, 16'h0000, 16'hFFFF, "code errors after padded lines");
    expect_register(REG_IRQ_STATUS, IRQ_LINE_ERROR | IRQ_FRAME_DONE, IRQ_ERRORS | IRQ_FRAME_DONE, "IRQ_STATUS after padded lines");
    expect_register(REG_FRAME_COUNT, 16'(input_frames), 16'hFFFF, "frame count after padded lines");
  endtask

  // Play the run's own case, then the cases that must bring tile-state words
  task automatic test_with_tiles(input string name, input string tiles_cases[$]);
    default_cases(name);
    if (case_names.size() == 1 && case_names[0] == name) case_names = {case_names, tiles_cases};
    power_on();
    foreach (case_names[i]) begin
      load_case(case_names[i]);
      foreach (tiles_cases[j])
        if (case_names[i] == tiles_cases[j] && tile_length == 0) fail({"case ", tiles_cases[j], " has no tile-state words"});
      if (i > 0) pulse_reset(reset_length);
      wait_ready(100.0);
      play_case(case_names[i], 1'b0, 1'b0, 1'b1);
    end
  endtask

  // Register map through SPI
  task automatic check_reset_values(input string what);
    expect_register(REG_ID, 16'h5C71, 16'hFFFF, what);
    expect_register(REG_VERSION, 16'h0100, 16'hFFFF, what);
    expect_register(REG_CONTROL, 16'h0007, 16'hFFFF, what);
    expect_register(REG_SOFT_RESET, 16'h0000, 16'hFFFF, what);
    expect_register(REG_BLANK_THRESHOLD, 16'h0010, 16'hFFFF, what);
    expect_register(REG_LMS_STEP, 16'h000A, 16'hFFFF, what);
    expect_register(REG_TILE_SELECT, 16'h0000, 16'hFFFF, what);
    expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, what);
    expect_register(REG_IRQ_MASK, 16'h0000, 16'hFFFF, what);
    expect_register(REG_CODE_ERRORS, 16'h0000, 16'hFFFF, what);
    expect_register(REG_FIFO_ERRORS, 16'h0000, 16'hFFFF, what);
    expect_register(REG_BIST_CONTROL, 16'h0000, 16'hFFFF, what);
    expect_register(REG_BIST_STATUS, 16'h0000, 16'hFFFF, what);
    expect_register(REG_FRAME_WIDTH, 16'h0000, 16'hFFFF, what);
    expect_register(REG_FRAME_HEIGHT, 16'h0000, 16'hFFFF, what);
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, what);
    expect_register(REG_STATUS, 16'h0000, 16'hFFFE, what);
  endtask

  task automatic check_cleared_tile(input logic [15:0] select, input string what);
    spi_write(REG_TILE_SELECT, select);
    expect_register(REG_TILE_OFFSET, 16'h0000, 16'h031F, what);
    expect_register(REG_TILE_COEFF, 16'h0000, 16'h0FFF, what);
    expect_register(REG_TILE_WHITE, 16'hF8F8, 16'hFFFF, what);
  endtask

  task automatic test_spi();
    logic [15:0] data;
    logic [39:0] received;
    bit aborted;
    logic [7:0] read_only [10] = '{REG_ID, REG_VERSION, REG_TILE_OFFSET, REG_TILE_COEFF, REG_TILE_WHITE, REG_BIST_STATUS,
                                   REG_FRAME_WIDTH, REG_FRAME_HEIGHT, REG_FRAME_COUNT, REG_STATUS};

    // Write in the first frame after power-on, at the least time
    $display("spi: first frames after each reset");
    power_on();
    spi_write(REG_CONTROL, 16'h0005);
    expect_register(REG_CONTROL, 16'h0005, 16'hFFFF, "write in the first frame after power-on");

    // Read in the first frame after rst_n
    pulse_reset(reset_length);
    expect_register(REG_ID, 16'h5C71, 16'hFFFF, "read in the first frame after rst_n");
    pulse_reset(reset_length);
    spi_write(REG_BLANK_THRESHOLD, 16'h0024);
    expect_register(REG_BLANK_THRESHOLD, 16'h0024, 16'hFFFF, "write in the first frame after rst_n");
    expect_register(REG_CONTROL, 16'h0007, 16'hFFFF, "CONTROL after rst_n");

    // Write and read in the first frame after a frame cut short
    spi_frame(32, {8'h00, 8'h02, REG_LMS_STEP, 16'h0003}, received, aborted, 20);
    spi_write(REG_LMS_STEP, 16'h0006);
    expect_register(REG_LMS_STEP, 16'h0006, 16'hFFFF, "write after a frame cut short");
    spi_frame(40, {8'h03, REG_ID, 8'h00, 16'h0000}, received, aborted, 30);
    expect_register(REG_ID, 16'h5C71, 16'hFFFF, "read after a read cut short");

    // Reset values
    $display("spi: reset values");
    pulse_reset(reset_length);
    check_reset_values("reset value");
    wait_ready(100.0);
    expect_register(REG_STATUS, STATUS_READY, 16'hFFFF, "STATUS when idle");
    check_cleared_tile(16'h0000, "front tile 0 after reset");
    check_cleared_tile(16'h013F, "back tile 31 word 1 after reset");

    // Field masks
    $display("spi: field masks and read-only registers");
    spi_write(REG_CONTROL, 16'hFFFF);
    spi_write(REG_BLANK_THRESHOLD, 16'hFFFF);
    spi_write(REG_LMS_STEP, 16'hFFFF);
    spi_write(REG_TILE_SELECT, 16'hFFFF);
    spi_write(REG_IRQ_MASK, 16'hFFFF);
    expect_register(REG_CONTROL, 16'h0007, 16'hFFFF, "CONTROL mask");
    expect_register(REG_BLANK_THRESHOLD, 16'h00FF, 16'hFFFF, "BLANK_THRESHOLD mask");
    expect_register(REG_LMS_STEP, 16'h000F, 16'hFFFF, "LMS_STEP mask");
    expect_register(REG_TILE_SELECT, 16'h013F, 16'hFFFF, "TILE_SELECT mask");
    expect_register(REG_IRQ_MASK, IRQ_ALL, 16'hFFFF, "IRQ_MASK mask");
    spi_write(REG_CONTROL, 16'h0000);
    spi_write(REG_BLANK_THRESHOLD, 16'h0000);
    spi_write(REG_LMS_STEP, 16'h0000);
    spi_write(REG_TILE_SELECT, 16'h0000);
    spi_write(REG_IRQ_MASK, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL cleared");
    expect_register(REG_BLANK_THRESHOLD, 16'h0000, 16'hFFFF, "BLANK_THRESHOLD cleared");
    expect_register(REG_LMS_STEP, 16'h0000, 16'hFFFF, "LMS_STEP cleared");
    expect_register(REG_TILE_SELECT, 16'h0000, 16'hFFFF, "TILE_SELECT cleared");
    expect_register(REG_IRQ_MASK, 16'h0000, 16'hFFFF, "IRQ_MASK cleared");
    foreach (read_only[i]) spi_write(read_only[i], 16'h1234);
    expect_register(REG_ID, 16'h5C71, 16'hFFFF, "ID after a write");
    expect_register(REG_VERSION, 16'h0100, 16'hFFFF, "VERSION after a write");
    expect_register(REG_FRAME_WIDTH, 16'h0000, 16'hFFFF, "FRAME_WIDTH after a write");
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after a write");
    expect_register(REG_BIST_STATUS, 16'h0000, 16'hFFFF, "BIST_STATUS after a write");
    expect_register(REG_STATUS, STATUS_READY, 16'hFFFF, "STATUS after a write");
    spi_write(8'h14, 16'hFFFF);
    spi_write(8'h80, 16'hFFFF);
    spi_write(8'hFF, 16'hFFFF);
    expect_register(8'h14, 16'h0000, 16'hFFFF, "unused address 14");
    expect_register(8'h80, 16'h0000, 16'hFFFF, "unused address 80");
    expect_register(8'hFF, 16'h0000, 16'hFFFF, "unused address FF");
    expect_register(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after writes to unused addresses");
    expect_register(REG_IRQ_MASK, 16'h0000, 16'hFFFF, "IRQ_MASK after writes to unused addresses");

    // Send an unknown command and a write one edge short
    spi_frame(32, {8'h00, 8'h01, REG_CONTROL, 16'h0003}, received, aborted, -1);
    spi_frame(32, {8'h00, 8'h02, REG_CONTROL, 16'h0003}, received, aborted, 31);
    expect_register(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after ignored frames");

    // Back-to-back writes, spi_cs_n high for one SPI period
    $display("spi: back-to-back writes");
    spi_write(REG_CONTROL, 16'h0006);
    spi_write(REG_BLANK_THRESHOLD, 16'h0011);
    spi_write(REG_LMS_STEP, 16'h0003);
    spi_write(REG_IRQ_MASK, 16'h000C);
    spi_write(REG_TILE_SELECT, 16'h0101);
    spi_write(REG_BLANK_THRESHOLD, 16'h0021);
    spi_write(REG_BLANK_THRESHOLD, 16'h0022);
    expect_register(REG_CONTROL, 16'h0006, 16'hFFFF, "back-to-back write 1");
    expect_register(REG_BLANK_THRESHOLD, 16'h0022, 16'hFFFF, "back-to-back writes to one register");
    expect_register(REG_LMS_STEP, 16'h0003, 16'hFFFF, "back-to-back write 3");
    expect_register(REG_IRQ_MASK, 16'h000C, 16'hFFFF, "back-to-back write 4");
    expect_register(REG_TILE_SELECT, 16'h0101, 16'hFFFF, "back-to-back write 5");

    // Raise spi_cs_n just after the idle rising edge that follows the last bit
    spi_delay = 1.0;
    spi_write(REG_BLANK_THRESHOLD, 16'h0031);
    spi_write(REG_LMS_STEP, 16'h0009);
    spi_write(REG_IRQ_MASK, 16'h0003);
    expect_register(REG_BLANK_THRESHOLD, 16'h0031, 16'hFFFF, "write with spi_cs_n rising 1 ns after the idle edge");
    expect_register(REG_LMS_STEP, 16'h0009, 16'hFFFF, "second write with spi_cs_n rising 1 ns after the idle edge");
    expect_register(REG_IRQ_MASK, 16'h0003, 16'hFFFF, "third write with spi_cs_n rising 1 ns after the idle edge");
    spi_delay = SPI_DRIVE_DELAY;

    // Ignore edges after the last one of a frame
    spi_frame(40, {8'h02, REG_LMS_STEP, 16'h0002, 8'hA5}, received, aborted, -1);
    if (received !== 40'h0) fail($sformatf("spi_miso was not 0 during a write with extra edges: %h", received));
    expect_register(REG_LMS_STEP, 16'h0002, 16'hFFFF, "write with eight extra edges");
    spi_write(REG_IRQ_MASK, 16'h0000);

    // Frame done, RW1C and the interrupt pin
    $display("spi: interrupt status and mask");
    spi_write(REG_IRQ_MASK, 16'h0000);
    spi_write(REG_CONTROL, 16'h0007);
    stim_length = 0;
    add_idle(40);
    add_frame(64, 4, 12, 1, -1, -1, 1'b1);
    play_synthetic("spi frame", 64, 1, 4);
    expect_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, 16'hFFFF, "IRQ_STATUS after one frame");
    expect_register(REG_FRAME_COUNT, 16'h0001, 16'hFFFF, "FRAME_COUNT after one frame");
    expect_register(REG_FRAME_WIDTH, 16'd64, 16'h1FFF, "FRAME_WIDTH after one frame");
    expect_register(REG_FRAME_HEIGHT, 16'd4, 16'h1FFF, "FRAME_HEIGHT after one frame");
    if (irq !== 1'b0) fail("irq is high with IRQ_MASK 0");
    spi_write(REG_IRQ_MASK, IRQ_FRAME_DONE);
    #(200.0);
    if (irq !== 1'b1) fail("irq is low with frame done status and mask set");
    spi_write(REG_IRQ_STATUS, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h003E);
    expect_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, 16'hFFFF, "IRQ_STATUS after writing 0 and other bits");
    if (irq !== 1'b1) fail("irq fell without its status bit being cleared");
    spi_write(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    #(200.0);
    if (irq !== 1'b0) fail("irq stayed high after its status bit was cleared");
    expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS after writing 1");
    spi_write(REG_IRQ_MASK, 16'h0000);

    // SOFT_RESET holds the datapath and keeps the registers
    $display("spi: datapath reset bit");
    spi_write(REG_BLANK_THRESHOLD, 16'h0033);
    spi_write(REG_SOFT_RESET, 16'h0001);
    expect_register(REG_SOFT_RESET, 16'h0001, 16'hFFFF, "SOFT_RESET set");
    expect_register(REG_STATUS, 16'h0000, STATUS_READY, "STATUS.ready with the datapath held");
    spi_write(REG_SOFT_RESET, 16'h0000);
    wait_ready(100.0);
    expect_register(REG_BLANK_THRESHOLD, 16'h0033, 16'hFFFF, "BLANK_THRESHOLD across a datapath reset");
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after a datapath reset");
  endtask

  // Resets
  task automatic randomize_registers();
    spi_write(REG_CONTROL, 16'($urandom));
    spi_write(REG_BLANK_THRESHOLD, 16'($urandom));
    spi_write(REG_LMS_STEP, 16'($urandom));
    spi_write(REG_TILE_SELECT, 16'($urandom));
    spi_write(REG_IRQ_MASK, 16'($urandom));
  endtask

  task automatic check_defaults_after_reset(input string what);
    expect_register(REG_CONTROL, 16'h0007, 16'hFFFF, what);
    expect_register(REG_BLANK_THRESHOLD, 16'h0010, 16'hFFFF, what);
    expect_register(REG_LMS_STEP, 16'h000A, 16'hFFFF, what);
    expect_register(REG_TILE_SELECT, 16'h0000, 16'hFFFF, what);
    expect_register(REG_SOFT_RESET, 16'h0000, 16'hFFFF, what);
  endtask

  // Compare a fresh case after a reset
  task automatic fresh_case(input string name, input string what);
    wait_ready(100.0);
    filler_on = 1'b0;
    $display("resets: fresh case after %s", what);
    play_case(name, 1'b0, 1'b0, 1'b0);
  endtask

  // Start the case from a cleared datapath and wait for mid-output
  task automatic case_until_mid_output(input string name, input int words);
    spi_write(REG_SOFT_RESET, 16'h0001);
    spi_write(REG_SOFT_RESET, 16'h0000);
    wait_ready(100.0);
    apply_config();
    reset_soc(SOC_COMPARE);
    start_stimulus();
    wait_mid_output(words);
  endtask

  task automatic abandon_case();
    soc_mode = SOC_QUIET;
  endtask

  task automatic test_resets();
    string name;
    logic [15:0] data;
    logic [39:0] received;
    bit aborted;
    real offset;
    int middle;
    default_cases("resets");
    name = case_names[0];
    load_case(name);
    middle = expected_length / 2;
    power_on();
    wait_ready(100.0);

    // rst_n alone, mid-traffic, from a random start state
    $display("resets: rst_n alone in mid-traffic from a random register state");
    case_until_mid_output(name, middle / 2);
    soc_mode = SOC_STRUCTURE;
    randomize_registers();
    #($urandom_range(0, 20000) / 1000.0);
    filler_on = 1'b1;
    rst_n = 1'b0;
    abandon_case();
    stop_stimulus();
    #(reset_length);
    rst_n = 1'b1;
    #(reset_to_select);
    spi_write(REG_IRQ_MASK, 16'h0001);
    expect_register(REG_IRQ_MASK, 16'h0001, 16'hFFFF, "first write after rst_n");
    check_defaults_after_reset("register after rst_n from a random state");
    spi_write(REG_IRQ_MASK, 16'h0000);
    fresh_case(name, "rst_n");

    // Read over SPI while rst_n is low
    $display("resets: SPI read while rst_n is low");
    rst_n = 1'b0;
    #(reset_length);
    output_clock_edges = 0;
    spi_read(REG_ID, data);
    if (data !== 16'h0000) fail($sformatf("a read while rst_n is low returned %h", data));
    if (output_clock_edges < 100) fail($sformatf("pix_out_clk made %0d edges in 1.6 us of rst_n low", output_clock_edges));
    #(reset_length);
    rst_n = 1'b1;
    #(reset_to_select);
    expect_register(REG_ID, 16'h5C71, 16'hFFFF, "first read after rst_n");
    wait_ready(100.0);

    // SOFT_RESET alone, mid-traffic, at its shortest
    $display("resets: datapath reset alone in mid-traffic");
    spi_write(REG_TILE_SELECT, 16'h0117);
    case_until_mid_output(name, middle / 2);
    spi_write(REG_SOFT_RESET, 16'h0001);
    filler_on = 1'b1;
    stop_stimulus();
    #(200.0);
    abandon_case();
    datapath_hold = 1'b1;
    output_clock_edges = 0;
    fork
      begin
        #(SPI_PERIOD - SPI_DRIVE_DELAY + 30.0 * SPI_PERIOD);
        datapath_hold = 1'b0;
        if (output_clock_edges < 100) fail($sformatf("pix_out_clk made %0d edges in 1.2 us of datapath reset", output_clock_edges));
      end
    join_none
    spi_write(REG_SOFT_RESET, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, STATUS_READY, "first read after the datapath reset");
    expect_register(REG_TILE_SELECT, 16'h0117, 16'hFFFF, "TILE_SELECT kept by the datapath reset");
    fresh_case(name, "the datapath reset");

    // Cut an SPI frame with spi_cs_n in mid-traffic
    $display("resets: spi_cs_n high mid-frame in mid-traffic");
    case_until_mid_output(name, middle / 2);
    spi_frame(32, {8'h00, 8'h02, REG_SOFT_RESET, 16'h0001}, received, aborted, 31);
    spi_write(REG_TILE_SELECT, 16'h0019);
    expect_register(REG_TILE_SELECT, 16'h0019, 16'hFFFF, "first write after a frame cut short");
    spi_frame(40, {8'h03, REG_SOFT_RESET, 8'h00, 16'h0000}, received, aborted, 28);
    expect_register(REG_SOFT_RESET, 16'h0000, 16'hFFFF, "SOFT_RESET after a write cut short");
    wait_case_end(name, 1'b0);
    soc_mode = SOC_QUIET;
    report_case(name, 1'b0);

    // rst_n together with SOFT_RESET
    $display("resets: rst_n with the datapath reset held");
    case_until_mid_output(name, middle / 2);
    spi_write(REG_SOFT_RESET, 16'h0001);
    filler_on = 1'b1;
    stop_stimulus();
    #(200.0);
    abandon_case();
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    #(reset_to_select);
    expect_register(REG_SOFT_RESET, 16'h0000, 16'hFFFF, "first read after rst_n with the datapath reset");
    fresh_case(name, "rst_n with the datapath reset");

    // rst_n together with spi_cs_n high mid-frame and SOFT_RESET, mid-traffic
    $display("resets: rst_n, spi_cs_n and the datapath reset together");
    case_until_mid_output(name, middle / 2);
    spi_write(REG_SOFT_RESET, 16'h0001);
    fork
      begin
        #(SPI_PERIOD - SPI_DRIVE_DELAY + 12.0 * SPI_PERIOD + 5.0);
        filler_on = 1'b1;
        rst_n = 1'b0;
        abandon_case();
        #(reset_length + 2.0 * SPI_PERIOD);
        rst_n = 1'b1;
      end
    join_none
    spi_frame(32, {8'h00, 8'h02, REG_CONTROL, 16'h0001}, received, aborted, -1);
    stop_stimulus();
    if (!aborted) fail("the SPI frame was not cut by rst_n");
    wait (rst_n);
    #(reset_to_select);
    spi_write(REG_IRQ_MASK, 16'h0005);
    expect_register(REG_IRQ_MASK, 16'h0005, 16'hFFFF, "first write after rst_n and spi_cs_n");
    check_defaults_after_reset("register after rst_n, spi_cs_n and the datapath reset");
    spi_write(REG_IRQ_MASK, 16'h0000);
    fresh_case(name, "three resets together");

    // Sweep rst_n over the SPI write hand-off
    $display("resets: rst_n swept over the SPI write hand-off, %0d points", 2 * sweep_points);
    for (int k = 0; k < 2 * sweep_points; k++) begin
      offset = (k - 2) * core_period / 4.0;
      sweep_reset_done = 1'b0;
      fork
        begin
          #(SPI_PERIOD - SPI_DRIVE_DELAY + 31.0 * SPI_PERIOD + offset);
          rst_n = 1'b0;
          #(reset_length);
          wait (spi_cs_n);
          rst_n = 1'b1;
          sweep_reset_done = 1'b1;
        end
      join_none
      spi_frame(32, {8'h00, 8'h02, REG_CONTROL, 16'h0002}, received, aborted, -1);
      wait (sweep_reset_done);
      #(reset_to_select);
      expect_register(REG_CONTROL, 16'h0007, 16'hFFFF, $sformatf("CONTROL with rst_n at %0.2f ns from the last edge of its write", offset));
      spi_write(REG_LMS_STEP, 16'h0004);
      expect_register(REG_LMS_STEP, 16'h0004, 16'hFFFF, "write after a swept reset");
    end

    // Sweep rst_n over the SPI read hand-off
    $display("resets: rst_n swept over the SPI read hand-off, %0d points", sweep_points);
    for (int k = 0; k < sweep_points; k++) begin
      offset = k * 8.0 * SPI_PERIOD / sweep_points;
      sweep_reset_done = 1'b0;
      fork
        begin
          #(SPI_PERIOD - SPI_DRIVE_DELAY + 15.0 * SPI_PERIOD + offset);
          rst_n = 1'b0;
          #(reset_length);
          wait (spi_cs_n);
          rst_n = 1'b1;
          sweep_reset_done = 1'b1;
        end
      join_none
      spi_frame(40, {8'h03, REG_ID, 8'h00, 16'h0000}, received, aborted, -1);
      wait (sweep_reset_done);
      #(reset_to_select);
      expect_register(REG_ID, 16'h5C71, 16'hFFFF, $sformatf("read after rst_n %0.1f ns past the read request", offset));
      expect_register(REG_CONTROL, 16'h0007, 16'hFFFF, "CONTROL after a reset during a read");
    end

    // Sweep rst_n over input and output FIFO transfers
    // The points avoid the SoC's sampling instants, where a reset and a sample in one time step have no defined order.
    $display("resets: rst_n swept over FIFO transfers, %0d points", sweep_points);
    wait_ready(100.0);
    for (int k = 0; k < sweep_points; k++) begin
      case_until_mid_output(name, middle);
      @(pix_in_clk);
      #((k + 0.37) * 2.0 * PIXEL_HALF_PERIOD / sweep_points);
      filler_on = 1'b1;
      rst_n = 1'b0;
      abandon_case();
      stop_stimulus();
      #(reset_length);
      rst_n = 1'b1;
      #(reset_to_select);
      expect_register(REG_ID, 16'h5C71, 16'hFFFF, "first read after a swept rst_n");
      wait_ready(100.0);
      filler_on = 1'b0;
    end
    fresh_case(name, "the rst_n sweep");

    // Sweep the datapath reset release over FIFO transfers
    $display("resets: datapath reset release swept over FIFO transfers, %0d points", sweep_points / 2);
    for (int k = 0; k < sweep_points / 2; k++) begin
      case_until_mid_output(name, middle / 2);
      spi_write(REG_SOFT_RESET, 16'h0001);
      filler_on = 1'b1;
      stop_stimulus();
      #(200.0);
      abandon_case();
      @(pix_in_clk);
      #((k + 0.37) * 4.0 * PIXEL_HALF_PERIOD / sweep_points);
      spi_write(REG_SOFT_RESET, 16'h0000);
      wait_ready(100.0);
      filler_on = 1'b0;
    end
    fresh_case(name, "the datapath reset sweep");

    restart_pixel_clock();
    fresh_case(name, "a pixel clock restart");

    visit_test_mode();
    spi_write(REG_SOFT_RESET, 16'h0001);
    spi_write(REG_SOFT_RESET, 16'h0000);
    load_case(name);
    fresh_case(name, "a visit to test mode");

    reset_phases();
    counts_through_reset(1'b0);
    counts_through_reset(1'b1);
  endtask

  // Assert and release each reset at eight phases of pix_in_clk, starting just after a rising edge
  task automatic reset_phases();
    int short_before;
    $display("resets: rst_n and the datapath reset at eight phases of pix_in_clk");
    short_before = out_clock_short;
    for (int k = 0; k < 8; k++) begin
      @(posedge pix_in_clk);
      #(0.2 + k * 2.5);
      rst_n = 1'b0;
      #(reset_length);
      @(posedge pix_in_clk);
      #(0.2 + k * 2.5);
      rst_n = 1'b1;
      #(reset_to_select);
    end
    $display("resets: %0d short pix_out_clk phases around rst_n", out_clock_short - short_before);
    short_before = out_clock_short;
    for (int k = 0; k < 8; k++) begin
      @(posedge pix_in_clk);
      #(k * 2.5);
      spi_write(REG_SOFT_RESET, 16'h0001);
      @(posedge pix_in_clk);
      #(k * 2.5);
      spi_write(REG_SOFT_RESET, 16'h0000);
    end
    $display("resets: %0d short pix_out_clk phases around the datapath reset", out_clock_short - short_before);
    wait_ready(100.0);
  endtask

  // Send a frame that ends before STATUS.ready rises, which the chip must drop
  task automatic frame_before_ready(input string what);
    logic [15:0] status;
    stim_length = 0;
    add_idle(2);
    add_frame(32, 3, 8, 11, -1, -1, 1'b0);
    classify_input();
    expected_length = 0;
    reset_soc(SOC_QUIET);
    start_stimulus();
    wait (stim_done);
    spi_read(REG_STATUS, status);
    if (status[0] !== 1'b0) fail({"STATUS.ready rose before the frame sent after ", what, " had ended"});
    wait_ready(100.0);
    #(3.0 * longest_line_time() + 2000.0);
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, {"FRAME_COUNT after a frame sent before ready after ", what});
    expect_register(REG_STATUS, STATUS_READY, 16'hFFFF, {"STATUS after a frame sent before ready after ", what});
    expect_register(REG_IRQ_STATUS, 16'h0000, IRQ_ERRORS | IRQ_FRAME_DONE, {"IRQ_STATUS after a frame sent before ready after ", what});
  endtask

  // Fill the histograms with one paper white, cut the frame with a reset, then check a fresh start
  task automatic counts_through_reset(input bit use_rst_n);
    string what;
    what = use_rst_n ? "rst_n" : "the datapath reset";
    $display("resets: histogram counts through %s in mid-frame", what);
    spi_write(REG_IRQ_STATUS, IRQ_ALL);
    stim_length = 0;
    add_idle(20);
    add_flat_frame(64, 24, 16'hE6E6);
    classify_input();
    expected_length = 0;
    reset_soc(SOC_STRUCTURE);
    filler_on = 1'b0;
    start_stimulus();
    wait (out_lines >= 8);
    if (use_rst_n) begin
      rst_n = 1'b0;
      abandon_case();
      stop_stimulus();
      #(reset_length);
      rst_n = 1'b1;
      #(reset_to_select);
    end else begin
      spi_write(REG_SOFT_RESET, 16'h0001);
      stop_stimulus();
      #(200.0);
      abandon_case();
      spi_write(REG_SOFT_RESET, 16'h0000);
    end
    frame_before_ready(what);
    load_case("white_after_reset");
    play_case("white_after_reset", 1'b0, 1'b0, 1'b1);
  endtask

  // Stop the pixel clock low across rst_n and send a broken code on its first edges
  task automatic restart_pixel_clock();
    logic [15:0] words [6] = '{16'h0000, 16'h0000, 16'hFFFF, 16'h1234, 16'h0000, 16'h0000};
    bit valid [6] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
    $display("resets: rst_n with the pixel clock stopped, broken code on the first edges after it restarts");
    manual_input = 1'b1;
    @(negedge pix_in_clk);
    pixel_clock_on = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = 16'h0000;
    pulse_reset(reset_length);
    wait_ready(100.0);
    spi_write(REG_IRQ_STATUS, 16'hFFFF);

    // The input side leaves reset at the third rising edge after the restart, so the words captured on
    // the second falling and third rising edges belong to no code.
    pixel_clock_on = 1'b1;
    foreach (words[i]) begin
      @(pix_in_clk);
      #(input_delay);
      pix_in_valid = valid[i];
      pix_in_data = words[i];
    end
    manual_input = 1'b0;
    #(2000.0);
    expect_register(REG_CODE_ERRORS, 16'h0000, 16'hFFFF, "CODE_ERRORS after words sent while the input side was in reset");
    expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS after words sent while the input side was in reset");
  endtask

  // Check the pins while test mode is held
  // The scan outputs on pix_out_data[7:0] are left out, because the stitched netlist drives them.
  task automatic check_test_mode_pins(input real length);
    int bad = 0;
    real stop;
    stop = $realtime + length;
    while ($realtime < stop) begin
      #(core_period / 4.0);
      if (pix_out_clk !== 1'b0 || pix_out_valid !== 1'b0 || pix_out_data[15:8] !== 8'h00 || spi_miso !== 1'b0 || irq !== 1'b0) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("test mode: pix_out_clk %b pix_out_valid %b pix_out_data[15:8] %h spi_miso %b irq %b, expected all low",
                         pix_out_clk, pix_out_valid, pix_out_data[15:8], spi_miso, irq));
      end
    end
  endtask

  // Visit capture and shift while a frame flushes with the pixel clock stopped
  // Every state check here must also hold on the stitched netlist, so no
  // register is clocked while scan_en is high.
  task automatic visit_test_mode();
    logic [15:0] data;
    logic [15:0] frames;
    $display("resets: test mode entered during a flush");
    spi_read(REG_FRAME_COUNT, frames);
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    spi_write(REG_IRQ_MASK, IRQ_FRAME_DONE);
    stim_length = 0;
    add_idle(20);
    add_frame(64, 4, 10, 9, -1, -1, 1'b0);
    classify_input();
    expected_length = 0;
    reset_soc(SOC_STRUCTURE);
    out_width_expected = 64;
    start_stimulus();
    wait (stim_done);
    wait (out_lines >= 3);
    @(negedge pix_in_clk);
    pixel_clock_on = 1'b0;

    // Ignore the pins while test mode forces them, since the forwarded clock
    // may have stopped high and the forced level would read as an edge
    #(OUTPUT_SAMPLE_DELAY + 1.0);
    checking_outputs = 1'b0;

    // Hold capture mode
    // The clock muxes keep the functional clocks while scan_en is low, so the
    // output side stays on the stopped pixel clock. The last line of the flush
    // does not fit in the output FIFO, so the frame must still be open after it.
    $display("resets: capture mode with the pixel clock stopped");
    test_mode = 1'b1;
    #(1.0);
    check_test_mode_pins(6000.0);
    test_mode = 1'b0;
    #(200.0);
    expect_register(REG_FRAME_COUNT, frames, 16'hFFFF, "FRAME_COUNT after capture mode with the pixel clock stopped");
    expect_register(REG_STATUS, STATUS_FLUSHING, STATUS_FLUSHING, "STATUS after capture mode with the pixel clock stopped");

    // Pulse the pixel clock in shift mode with clk stopped
    // Every clock mux selects the stopped clk while scan_en is high, so no word
    // may leave for the masked pins. scan_en changes only with every clock low.
    $display("resets: pixel clock pulsed in shift mode with clk stopped");
    @(negedge clk);
    core_clock_on = 1'b0;
    test_mode = 1'b1;
    #(20.0);
    scan_en = 1'b1;
    #(20.0);
    pixel_clock_on = 1'b1;
    check_test_mode_pins(2000.0);
    @(negedge pix_in_clk);
    pixel_clock_on = 1'b0;
    #(20.0);
    scan_en = 1'b0;
    #(20.0);
    test_mode = 1'b0;
    core_clock_on = 1'b1;
    #(200.0);
    checking_outputs = 1'b1;
    expect_register(REG_FRAME_COUNT, frames, 16'hFFFF, "FRAME_COUNT after the pixel clock ran in shift mode");

    // Finish the flush in functional mode
    // Every word held back must still leave, so the last line arrives whole.
    pixel_clock_on = 1'b1;
    #(5000.0);
    out_width_expected = 0;
    soc_mode = SOC_QUIET;
    if (out_frames != 1 || out_lines != 4)
      fail($sformatf("%0d output frames and %0d lines after the visits to test mode, expected 1 and 4", out_frames, out_lines));
    if (irq !== 1'b1) fail("irq is low after the frame flushed");
    expect_register(REG_FRAME_COUNT, frames + 16'd1, 16'hFFFF, "FRAME_COUNT after the flush");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    spi_write(REG_IRQ_MASK, 16'h0000);
    spi_read(REG_STATUS, data);
    if (data[2:1] !== 2'b00) fail($sformatf("STATUS %h after the flush", data));
  endtask

  // Compare pix_out_clk with pix_in_clk half a phase after every edge
  bit follow_on = 1'b0;
  int follow_edges = 0;
  int follow_errors = 0;

  task automatic run_clock_follower();
    forever begin
      @(pix_in_clk);
      if (!follow_on) continue;
      #(PIXEL_HALF_PERIOD / 2.0);
      follow_edges++;
      if (pix_out_clk !== pix_in_clk) begin
        follow_errors++;
        if (follow_errors <= 5)
          fail($sformatf("pix_out_clk is %b half a phase after edge %0d of pix_in_clk, which is %b", pix_out_clk, follow_edges, pix_in_clk));
      end
    end
  endtask

  // Scan shift from power-on, then the production test's functional frame
  // The forwarded clock's register has no reset and no chain, so before the
  // pixel clock first runs only the shift clock has loaded it. Its copy of
  // pix_in_clk is therefore checked from the very first edge, which a plain
  // power-on does not define.
  task automatic test_production();
    real functional_period;
    string name;
    default_cases("small");
    name = case_names[0];
    load_case(name);
    functional_period = core_period;

    // Enter shift with every clock stopped low
    core_clock_on = 1'b0;
    pixel_clock_on = 1'b0;
    manual_input = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(reset_length);
    rst_n = 1'b1;
    #(20.0);

    // Shift two cycles only
    // The SRAM models check the BIST enable rule from their ninth clock edge,
    // and a longer shift of the stitched netlist moves arbitrary bits through
    // the collars next to functional accesses.
    $display("production: two shift cycles at 40 ns after power-on");
    core_period = 40.0;
    core_clock_on = 1'b1;
    fork
      check_test_mode_pins(80.0);
      for (int i = 0; i < 2; i++) begin
        @(posedge clk);
        #(5.0);
        pix_in_data[7:0] = 8'($urandom);
      end
    join
    @(negedge clk);
    core_clock_on = 1'b0;
    #(20.0);
    scan_en = 1'b0;
    #(20.0);

    // Leave test mode with every clock still stopped, where pix_out_clk must stay low like pix_in_clk
    $display("production: functional mode, pix_out_clk checked from the first pix_in_clk edge");
    pix_in_data = 16'h0000;
    pix_in_valid = 1'b0;
    test_mode = 1'b0;
    core_period = functional_period;
    for (int i = 0; i < 8; i++) begin
      #(PIXEL_HALF_PERIOD / 4.0);
      if (pix_out_clk !== pix_in_clk) begin
        fail($sformatf("pix_out_clk is %b after test mode with pix_in_clk stopped at %b", pix_out_clk, pix_in_clk));
        break;
      end
    end

    // Start both functional clocks under rst_n
    rst_n = 1'b0;
    #(1.0);
    core_clock_on = 1'b1;
    follow_on = 1'b1;
    pixel_clock_on = 1'b1;
    manual_input = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    checking_outputs = 1'b1;
    #(reset_to_select);

    // Read ID, wait for ready and play the case
    expect_register(REG_ID, 16'h5C71, 16'hFFFF, "ID after scan shift");
    wait_ready(100.0);
    play_case(name, 1'b0, 1'b0, 1'b1);
    follow_on = 1'b0;
    $display("production: pix_out_clk followed %0d pix_in_clk edges, %0d differed", follow_edges, follow_errors);
    if (follow_edges < 1000) fail($sformatf("pix_out_clk was compared at only %0d pix_in_clk edges", follow_edges));
  endtask

  // Poll BIST_STATUS until the march is complete
  task automatic wait_bist_done();
    logic [15:0] data;
    real limit;
    bit seen_running = 1'b0;
    limit = $realtime + 3000000.0;
    forever begin
      spi_read(REG_BIST_STATUS, data);
      if (data[0] === 1'b1) break;
      if ($realtime > limit) begin
        fail($sformatf("BIST_STATUS.complete did not rise within 3000 us (BIST_STATUS %h)", data));
        break;
      end
      spi_read(REG_STATUS, data);
      if (data[3] === 1'b1) seen_running = 1'b1;
      if (data[0] !== 1'b0) fail($sformatf("STATUS %h shows ready while BIST runs", data));
      #(5000.0);
    end
    $display("bist: done at %0.1f us", $realtime / 1000.0);
    if (!seen_running) fail("STATUS never showed BIST running");
  endtask

  // Memory BIST started mid-frame
  task automatic test_bist();
    string name;
    logic [15:0] data;
    default_cases("bist");
    name = case_names[0];
    load_case(name);
    power_on();
    wait_ready(100.0);

    $display("bist: start in mid-frame");
    case_until_mid_output(name, expected_length / 2);
    spi_write(REG_BIST_CONTROL, 16'h0001);
    filler_on = 1'b1;
    stop_stimulus();
    #(200.0);
    abandon_case();
    datapath_hold = 1'b1;
    wait_bist_done();
    expect_register(REG_BIST_STATUS, 16'h0001, 16'hFFFF, "BIST_STATUS after the march");
    expect_register(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, "IRQ_STATUS after BIST");
    datapath_hold = 1'b0;
    spi_write(REG_BIST_CONTROL, 16'h0000);
    wait_ready(100.0);
    check_cleared_tile(16'h0000, "front tile 0 after BIST");
    check_cleared_tile(16'h0100, "back tile 0 after BIST");
    expect_register(REG_BIST_STATUS, 16'h0001, 16'hFFFF, "BIST_STATUS after the datapath came back");

    // The march leaves its patterns in the histograms, which the initialisation must clear
    $display("bist: paper white after BIST");
    load_case("white_after_reset");
    play_case("white_after_reset", 1'b0, 1'b0, 1'b1);

    // Run marches while capture mode releases the datapath
    // In test mode the datapath reset follows rst_n alone, so the line stores
    // keep working through the march. The collars must still keep every
    // functional port quiet on the edges around each BIST enable change, which
    // the SRAM models check. spi_cs_n does not reset the SPI frame logic in test
    // mode, so BIST is started by the first frame after test mode is entered.
    // Short lines keep the line stores busy, and each march starts a fraction
    // of a core cycle later, so that the enable changes meet the line store
    // accesses at different phases.
    for (int march = 0; march < 6; march++) begin
      $display("bist: march %0d with the datapath running in capture mode", march + 1);
      spi_write(REG_IRQ_STATUS, IRQ_ALL);
      stim_length = 0;
      add_idle(20);
      add_frame(64, 200, 10, 5 + march, -1, -1, 1'b0);
      classify_input();
      expected_length = 0;
      reset_soc(SOC_QUIET);
      checking_outputs = 1'b0;
      start_stimulus();
      #(8000.0 + march * 29.7);
      test_mode = 1'b1;
      #(200.0);
      spi_write(REG_BIST_CONTROL, 16'h0001);
      check_test_mode_pins(130000.0);
      test_mode = 1'b0;
      #(200.0);
      datapath_hold = 1'b1;
      stop_stimulus();
      #(2.0 * PIXEL_HALF_PERIOD);
      checking_outputs = 1'b1;
      expect_register(REG_BIST_STATUS, 16'h0001, 16'hFFFF, "BIST_STATUS after a march with the datapath running");
      expect_register(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, "IRQ_STATUS after a march with the datapath running");
      datapath_hold = 1'b0;
      spi_write(REG_BIST_CONTROL, 16'h0000);
      wait_ready(100.0);
    end
    load_case(name);

    // Clear the result with rst_n
    $display("bist: rst_n clears the result");
    pulse_reset(reset_length);
    expect_register(REG_BIST_STATUS, 16'h0000, 16'hFFFF, "BIST_STATUS after rst_n");
    expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS after rst_n");
    wait_ready(100.0);

    $display("bist: traffic resumed");
    filler_on = 1'b0;
    play_case(name, 1'b0, 1'b0, 1'b1);
  endtask

  // Memory BIST with stuck bits planted in the SRAM models
  // Each +sram_fault_GEOMETRY=BIT plusarg sticks one read data bit in every
  // macro of that geometry, so BIST_STATUS must name exactly those memories.
  // The models move the bit after every run, and +passes=N repeats the march,
  // so that every compare group must see its own failure.
  function automatic logic [11:0] planted_failures();
    logic [11:0] failing = 12'h000;
    if ($test$plusargs("sram_fault_512x64=")) failing |= 12'h0FF;
    if ($test$plusargs("sram_fault_512x32=")) failing |= 12'h300;
    if ($test$plusargs("sram_fault_64x64=")) failing |= 12'hC00;
    return failing;
  endfunction

  task automatic test_bist_fault();
    logic [11:0] failing;
    logic [15:0] expected_status;
    int passes = 1;
    void'($value$plusargs("passes=%d", passes));
    failing = planted_failures();
    expected_status = {failing, 2'b00, 1'b1, 1'b1};
    if (failing == 12'h000) fail("no stuck bit is planted: give +sram_fault_512x64, +sram_fault_512x32 or +sram_fault_64x64");
    power_on();
    wait_ready(100.0);

    for (int pass = 0; pass < passes; pass++) begin
      $display("bist: march %0d of %0d over memories with a stuck bit, failures expected in %h", pass + 1, passes, failing);
      spi_write(REG_BIST_CONTROL, 16'h0001);
      datapath_hold = 1'b1;
      wait_bist_done();
      expect_register(REG_BIST_STATUS, expected_status, 16'hFFFF, $sformatf("BIST_STATUS after march %0d with stuck bits", pass + 1));
      expect_register(REG_IRQ_STATUS, IRQ_BIST_DONE, 16'hFFFF, "IRQ_STATUS after BIST with stuck bits");
      spi_write(REG_IRQ_STATUS, IRQ_BIST_DONE);
      datapath_hold = 1'b0;
      spi_write(REG_BIST_CONTROL, 16'h0000);
      wait_ready(100.0);
      expect_register(REG_BIST_STATUS, expected_status, 16'hFFFF, "BIST_STATUS after the datapath came back");
    end

    $display("bist: rst_n clears the failures");
    pulse_reset(reset_length);
    expect_register(REG_BIST_STATUS, 16'h0000, 16'hFFFF, "BIST_STATUS after rst_n");
  endtask

  // Error handling of the input stream
  task automatic test_errors();
    logic [15:0] data;
    real normal_period;
    default_cases("errors");
    power_on();
    foreach (case_names[i]) begin
      load_case(case_names[i]);
      if (i > 0) pulse_reset(reset_length);
      wait_ready(100.0);
      play_case(case_names[i], 1'b0, 1'b0, 1'b0);
    end
    pulse_reset(reset_length);
    wait_ready(100.0);

    // Code errors ahead of a good frame
    $display("input stream: five broken codes");
    stim_length = 0;
    add_idle(20);
    add_word(16'hFFFF);
    add_word(16'h1234);
    add_idle(10);
    add_word(16'hFFFF);
    add_word(16'h0000);
    add_word(16'h4321);
    add_idle(10);
    add_word(16'hFFFF);
    add_word(16'h0000);
    add_word(16'h0000);
    add_word(16'h809D);
    add_idle(10);
    add_word(16'hFFFF);
    add_word(16'h0000);
    add_word(16'h0000);
    add_word(16'h8181);
    add_idle(10);
    add_word(16'hFFFF);
    add_word(16'h0000);
    add_word(16'h0000);
    add_word(16'h1D1D);
    add_idle(30);
    add_frame(48, 4, 10, 2, -1, -1, 1'b1);
    play_synthetic("frame after code errors", 48, 1, 4);
    expect_register(REG_CODE_ERRORS, 16'd5, 16'hFFFF, "CODE_ERRORS after five failed codes");
    expect_register(REG_IRQ_STATUS, IRQ_CODE_ERROR | IRQ_FRAME_DONE, 16'hFFFF, "IRQ_STATUS after code errors");
    spi_write(REG_IRQ_MASK, IRQ_CODE_ERROR);
    #(200.0);
    if (irq !== 1'b1) fail("irq is low with the code error bit set and unmasked");
    spi_write(REG_CODE_ERRORS, 16'h0000);
    spi_write(REG_IRQ_STATUS, IRQ_CODE_ERROR | IRQ_FRAME_DONE);
    #(200.0);
    if (irq !== 1'b0) fail("irq stayed high after the code error bit was cleared");
    spi_write(REG_IRQ_MASK, 16'h0000);
    expect_register(REG_CODE_ERRORS, 16'h0000, 16'hFFFF, "CODE_ERRORS after a write");

    // Send a long and a short line
    $display("input stream: long and short lines");
    stim_length = 0;
    add_idle(20);
    add_frame(48, 5, 10, 3, 2, 3, 1'b1);
    play_synthetic("frame with a long and a short line", 48, 1, 5);
    expect_register(REG_IRQ_STATUS, IRQ_LINE_ERROR | IRQ_FRAME_DONE, IRQ_ERRORS | IRQ_FRAME_DONE, "IRQ_STATUS after line errors");
    expect_register(REG_FRAME_WIDTH, 16'd48, 16'h1FFF, "FRAME_WIDTH after line errors");
    expect_register(REG_FRAME_HEIGHT, 16'd5, 16'h1FFF, "FRAME_HEIGHT after line errors");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);

    // Send an early frame
    $display("input stream: early frame");
    stim_length = 0;
    add_idle(20);
    add_frame(48, 4, 10, 4, -1, -1, 1'b0);
    add_frame(48, 4, 10, 5, -1, -1, 1'b1);
    add_frame(48, 3, 10, 6, -1, -1, 1'b1);
    play_synthetic("early frame between two frames", 48, 2, 7);
    if (out_frames >= 2 && (out_frame_lines[0] != 4 || out_frame_lines[1] != 3))
      fail($sformatf("output frames hold %0d and %0d lines, expected 4 and 3", out_frame_lines[0], out_frame_lines[1]));
    expect_register(REG_IRQ_STATUS, IRQ_EARLY_FRAME | IRQ_FRAME_DONE, IRQ_ERRORS | IRQ_FRAME_DONE, "IRQ_STATUS after an early frame");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);

    // Input FIFO overflow with the core clock slowed down
    $display("input stream: input FIFO overflow");
    normal_period = core_period;
    core_period = 3.0 * normal_period;
    stim_length = 0;
    add_idle(20);
    add_frame(64, 4, 10, 7, -1, -1, 1'b1);
    play_synthetic("frame with a slow core clock", 0, -1, -1);
    core_period = normal_period;
    #(5000.0);
    expect_register(REG_IRQ_STATUS, IRQ_INPUT_OVERFLOW, IRQ_INPUT_OVERFLOW, "IRQ_STATUS after an input overflow");
    spi_read(REG_FIFO_ERRORS, data);
    if (data[7:0] == 8'h00 || data[15:8] != 8'h00) fail($sformatf("FIFO_ERRORS reads %h after an input overflow", data));
    spi_write(REG_SOFT_RESET, 16'h0001);
    spi_write(REG_SOFT_RESET, 16'h0000);
    wait_ready(100.0);
    spi_read(REG_FIFO_ERRORS, data);
    if (data[7:0] == 8'h00) fail("FIFO_ERRORS did not survive the datapath reset");
    spi_write(REG_FIFO_ERRORS, 16'h0000);
    expect_register(REG_FIFO_ERRORS, 16'h0000, 16'hFFFF, "FIFO_ERRORS after a write");
    stim_length = 0;
    add_idle(20);
    add_frame(64, 4, 10, 8, -1, -1, 1'b1);
    play_synthetic("frame after the overflow", 64, 1, 4);

    commit_late();
  endtask

  // Send a frame of one 4,096-pixel line with its full vertical blanking, then one-line frames of 32 pixels
  // that break the tile row spacing. The commit of the long line's 32 tile columns needs 16 x 32 + 32 core
  // cycles without pixels, but the second short frame starts about 120 cycles after the first, so its tile row
  // is late by the documented figures whatever the commit's own speed. The short gap also breaks the run-on time
  // after a frame end code, which is the only way to make a tile row this short. The flush of a one-line frame of
  // 32 pixels still ends in time, so no frame is early.
  task automatic commit_late();
    logic [15:0] frames;
    int gap = COMMIT_LATE_GAP;
    int long_width = 4096;
    int short_width = 32;
    int short_frames = 8;
    int blanking;
    void'($value$plusargs("late_gap=%d", gap));
    $display("input stream: a %0d-pixel line, then one-line frames %0d idle edges apart, tile rows shorter than the commit", long_width, gap);
    spi_write(REG_IRQ_STATUS, IRQ_ALL);
    spi_write(REG_CODE_ERRORS, 16'h0000);
    spi_write(REG_FIFO_ERRORS, 16'h0000);
    spi_write(REG_CONTROL, 16'h0006);
    spi_read(REG_FRAME_COUNT, frames);
    commit_late_allowed = 1'b1;

    // Build the stream, the long frame followed by two line times plus 588 core cycles
    blanking = 2 * (long_width + 12) + int'($ceil(588.0 * core_period / PIXEL_HALF_PERIOD));
    stim_length = 0;
    add_idle(20);
    add_frame(long_width, 1, 0, 11, -1, -1, 1'b0);
    add_idle(blanking);
    for (int f = 0; f < short_frames; f++) begin
      add_frame(short_width, 1, 0, 12 + f, -1, -1, 1'b0);
      add_idle(gap);
    end
    add_idle(1200);

    // Watch irq for the first tile commit late
    spi_write(REG_IRQ_MASK, IRQ_COMMIT_LATE);
    commit_late_time = -1.0;
    commit_late_watch = 1'b1;
    fork
      begin
        wait (irq === 1'b1 || !commit_late_watch);
        if (irq === 1'b1) commit_late_time = $realtime;
      end
    join_none
    play_synthetic("one-line frames", 0, short_frames + 1, short_frames + 1);
    commit_late_watch = 1'b0;
    if (out_pixels != long_width + short_frames * short_width)
      fail($sformatf("one-line frames: %0d output pixels, expected %0d", out_pixels, long_width + short_frames * short_width));

    // The long line's tile row and the first short one keep the spacing, so no flag before the second short frame ends
    if (commit_late_time < 0.0) fail("irq did not rise for a tile commit late");
    else if (commit_late_time < frame_end_time[2])
      fail($sformatf("tile commit late at %0.1f ns, before the end code of the first tile row that starts too early at %0.1f ns",
                     commit_late_time, frame_end_time[2]));
    else
      $display("one-line frames: tile commit late %0.1f ns after the end code of the first tile row that starts too early",
               commit_late_time - frame_end_time[2]);
    expect_register(REG_CODE_ERRORS, 16'h0000, 16'hFFFF, "CODE_ERRORS after one-line frames");
    expect_register(REG_FRAME_COUNT, frames + 16'(short_frames + 1), 16'hFFFF, "FRAME_COUNT after one-line frames");
    expect_register(REG_IRQ_STATUS, IRQ_COMMIT_LATE | IRQ_FRAME_DONE, IRQ_ALL, "IRQ_STATUS after tile rows shorter than the commit");
    #(200.0);
    if (irq !== 1'b1) fail("irq is low with the tile commit late bit set and unmasked");
    spi_write(REG_IRQ_STATUS, IRQ_COMMIT_LATE);
    #(200.0);
    if (irq !== 1'b0) fail("irq stayed high after the tile commit late bit was cleared");
    commit_late_allowed = 1'b0;
    spi_write(REG_IRQ_MASK, 16'h0000);
    expect_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_ALL, "IRQ_STATUS after clearing tile commit late");

    // Restore the defined state with a datapath reset and check a model case
    $display("input stream: model case after the datapath reset");
    spi_write(REG_SOFT_RESET, 16'h0001);
    spi_write(REG_SOFT_RESET, 16'h0000);
    spi_write(REG_CONTROL, 16'h0007);
    spi_write(REG_IRQ_STATUS, IRQ_ALL);
    wait_ready(100.0);
    load_case("small");
    play_case("small", 1'b0, 1'b0, 1'b1);
  endtask

  initial begin : main
    read_settings();
    fork
      run_core_clock();
      run_pixel_clock();
      run_front_end();
      run_soc();
      run_monitors();
      run_output_clock_monitor();
      run_test_mode_tracker();
      run_reset_tracker();
      run_clock_follower();
      run_watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "latency": test_latency();
      "resets": test_resets();
      "spi": test_spi();
      "correlation": test_with_tiles("correlation", '{"offsets", "mirrored_tiles"});
      "histogram": test_with_tiles("histogram", '{"tile_columns", "registration", "short_frames", "commit_blanking", "commit_spacing",
                                                   "commit_corners"});
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "flush": test_flush();
      "errors": test_errors();
      "production": test_production();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
