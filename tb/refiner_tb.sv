`timescale 1ns/1ps

module refiner_tb;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_FRAMES = 2048;
  localparam int MAX_SECTIONS = 256;
  localparam longint BLOCK_BEATS = 1024;
  localparam longint FRAME_CYCLES = 1024;
  localparam longint INITIAL_RESET_CYCLES = 8;
  localparam int INITIAL_RING_RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 1200;        // catches a late extra word or frame
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 0.6;       // keeps ring_clk edges 0.6 ns or more away from clk edges at 7.5 ns

  typedef enum logic [3:0] {
    KIND_COMMAND,
    KIND_PACE,
    KIND_STALL,
    KIND_WAIT,
    KIND_RING,
    KIND_RESET,
    KIND_RING_RESET,
    KIND_STOP,
    KIND_END
  } kind_t;

  // DESIGN

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic        command_valid = 1'b0;
  logic        command_ready;
  logic [63:0] command_data = '0;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [63:0] result_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  refiner dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_data   (command_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE

  string test_name = "";
  string cases_root = "tests/cases/";
  string case_folder = "";
  real clock_period_ns = 7.5;
  bit failed = 1'b0;

  logic [31:0] beats [MAX_BEATS];
  int beat_count = 0;

  kind_t event_kind [MAX_EVENTS];
  int event_beat [MAX_EVENTS];
  logic [63:0] event_argument [MAX_EVENTS];
  int event_count = 0;
  int reset_events = 0;
  int ring_reset_events = 0;

  logic [63:0] expected_words [MAX_WORDS];
  int word_section_start [MAX_SECTIONS + 1];
  int word_sections = 0;

  logic [39:0] expected_frames [MAX_FRAMES];
  int frame_section_start [MAX_SECTIONS + 1];
  int frame_sections = 0;

  bit has_figure = 1'b0;
  int figure_start_beat = 0;
  int figure_end_word = 0;

  longint watchdog_limit = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  // TEXT PARSING

  function automatic bit is_blank(input byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  // Returns the word at position (from 0) of a line, or "" past the last one.
  function automatic string word_of(input string line, input int position);
    int i;
    int start;
    i = 0;
    start = 0;
    for (int k = 0; k <= position; k++) begin
      while (i < line.len() && is_blank(line.getc(i)))
        i++;
      if (i >= line.len())
        return "";
      start = i;
      while (i < line.len() && !is_blank(line.getc(i)))
        i++;
    end
    return line.substr(start, i - 1);
  endfunction

  function automatic bit parse_hex(input string text, input int digits, output logic [63:0] value);
    byte character;
    logic [3:0] nibble;
    value = '0;
    if (text.len() != digits)
      return 1'b0;
    for (int i = 0; i < digits; i++) begin
      character = text.getc(i);
      if (character >= "0" && character <= "9")
        nibble = character[3:0];
      else if (character >= "a" && character <= "f" || character >= "A" && character <= "F")
        nibble = character[3:0] + 4'd9;
      else
        return 1'b0;
      value = {value[59:0], nibble};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(input string text, output int value);
    byte character;
    value = 0;
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (character < "0" || character > "9")
        return 1'b0;
      value = value * 10 + int'(character[3:0]);
    end
    return 1'b1;
  endfunction

  function automatic bit is_comment(input string first_word, input string mark);
    return first_word.len() >= mark.len() && first_word.substr(0, mark.len() - 1) == mark;
  endfunction

  function automatic string stripped(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && is_blank(line.getc(last)))
      last--;
    return last < 0 ? "" : line.substr(0, last);
  endfunction

  task automatic bad_line(input string path, input int line_number, input string line);
    fail($sformatf("%s line %0d not understood: '%s'", path, line_number, stripped(line)));
  endtask

  function automatic int open_file(input string path);
    return $fopen(path, "r");
  endfunction

  // CASE FILES

  task automatic load_beats(input string path);
    int file;
    int line_number;
    string line;
    string first;
    logic [63:0] value;
    file = open_file(path);
    if (file == 0)
      fail({"cannot read ", path});
    line_number = 0;
    while (!failed && $fgets(line, file) > 0) begin
      line_number++;
      first = word_of(line, 0);
      if (first.len() == 0 || is_comment(first, "//"))
        continue;
      if (word_of(line, 1).len() != 0 || !parse_hex(first, 8, value))
        bad_line(path, line_number, line);
      else if (beat_count == MAX_BEATS)
        fail($sformatf("%s holds more than %0d beats", path, MAX_BEATS));
      else begin
        beats[beat_count] = value[31:0];
        beat_count++;
      end
    end
    $fclose(file);
  endtask

  task automatic load_events(input string path);
    int file;
    int line_number;
    string line;
    string first;
    string kind;
    string argument;
    int beat;
    int number;
    logic [63:0] value;
    bit ok;
    file = open_file(path);
    if (file == 0)
      fail({"cannot read ", path});
    line_number = 0;
    while (!failed && $fgets(line, file) > 0) begin
      line_number++;
      first = word_of(line, 0);
      if (first.len() == 0 || is_comment(first, "#"))
        continue;
      kind = word_of(line, 1);
      argument = word_of(line, 2);
      number = 0;
      value = '0;
      ok = parse_decimal(first, beat) && word_of(line, 3).len() == 0;
      beat = ok ? beat : 0;
      if (kind == "cmd" || kind == "ring")
        ok = ok && parse_hex(argument, kind == "cmd" ? 16 : 10, value);
      else begin
        ok = ok && parse_decimal(argument, number);
        value = 64'(number);
      end
      case (kind)
        "cmd":        event_kind[event_count] = KIND_COMMAND;
        "pace":       event_kind[event_count] = KIND_PACE;
        "stall":      event_kind[event_count] = KIND_STALL;
        "wait":       event_kind[event_count] = KIND_WAIT;
        "ring":       event_kind[event_count] = KIND_RING;
        "reset":      event_kind[event_count] = KIND_RESET;
        "ring_reset": event_kind[event_count] = KIND_RING_RESET;
        "stop":       event_kind[event_count] = KIND_STOP;
        "end":        event_kind[event_count] = KIND_END;
        default:      ok = 1'b0;
      endcase

      // Lengths of zero would leave a reset with no pulse or a pace with no beats.
      if ((kind == "pace" || kind == "reset" || kind == "ring_reset") && number == 0)
        ok = 1'b0;
      if ((kind == "stop" || kind == "end") && number != 0)
        ok = 1'b0;

      if (!ok)
        bad_line(path, line_number, line);
      else if (event_count > 0 && event_kind[event_count - 1] == KIND_END)
        fail($sformatf("%s line %0d follows the end event", path, line_number));
      else if (beat > beat_count)
        fail($sformatf("%s line %0d waits for beat %0d of %0d", path, line_number, beat, beat_count));
      else if (event_count == MAX_EVENTS)
        fail($sformatf("%s holds more than %0d events", path, MAX_EVENTS));
      else begin
        event_beat[event_count] = beat;
        event_argument[event_count] = value;
        reset_events += int'(kind == "reset");
        ring_reset_events += int'(kind == "ring_reset");
        event_count++;
      end
    end
    $fclose(file);
    if (!failed && (event_count == 0 || event_kind[event_count - 1] != KIND_END))
      fail({path, " has no end event"});
  endtask

  task automatic load_results(input string path);
    int file;
    int line_number;
    int count;
    string line;
    string first;
    logic [63:0] value;
    file = open_file(path);
    if (file == 0)
      fail({"cannot read ", path});
    line_number = 0;
    count = 0;
    word_sections = 1;
    word_section_start[0] = 0;
    while (!failed && $fgets(line, file) > 0) begin
      line_number++;
      first = word_of(line, 0);
      if (first.len() == 0 || is_comment(first, "#"))
        continue;
      if (word_of(line, 1).len() != 0)
        bad_line(path, line_number, line);
      else if (first == "cut") begin
        if (word_sections == MAX_SECTIONS)
          fail($sformatf("%s holds more than %0d cuts", path, MAX_SECTIONS - 1));
        word_section_start[word_sections] = count;
        word_sections++;
      end
      else if (!parse_hex(first, 16, value))
        bad_line(path, line_number, line);
      else if (count == MAX_WORDS)
        fail($sformatf("%s holds more than %0d words", path, MAX_WORDS));
      else begin
        expected_words[count] = value;
        count++;
      end
    end
    $fclose(file);
    word_section_start[word_sections] = count;
  endtask

  task automatic load_frames(input string path);
    int file;
    int line_number;
    int count;
    string line;
    string first;
    logic [63:0] value;
    file = open_file(path);
    if (file == 0)
      fail({"cannot read ", path});
    line_number = 0;
    count = 0;
    frame_sections = 1;
    frame_section_start[0] = 0;
    while (!failed && $fgets(line, file) > 0) begin
      line_number++;
      first = word_of(line, 0);
      if (first.len() == 0 || is_comment(first, "#"))
        continue;
      if (word_of(line, 1).len() != 0)
        bad_line(path, line_number, line);
      else if (first == "cut") begin
        if (frame_sections == MAX_SECTIONS)
          fail($sformatf("%s holds more than %0d cuts", path, MAX_SECTIONS - 1));
        frame_section_start[frame_sections] = count;
        frame_sections++;
      end
      else if (!parse_hex(first, 10, value))
        bad_line(path, line_number, line);
      else if (count == MAX_FRAMES)
        fail($sformatf("%s holds more than %0d frames", path, MAX_FRAMES));
      else begin
        expected_frames[count] = value[39:0];
        count++;
      end
    end
    $fclose(file);
    frame_section_start[frame_sections] = count;
  endtask

  task automatic load_figure(input string path, input bit required);
    int file;
    int line_number;
    int number;
    bit has_start;
    bit has_end;
    string line;
    string first;
    file = open_file(path);
    if (file == 0) begin
      if (required)
        fail({"cannot read ", path});
      return;
    end
    line_number = 0;
    has_start = 1'b0;
    has_end = 1'b0;
    while (!failed && $fgets(line, file) > 0) begin
      line_number++;
      first = word_of(line, 0);
      if (first.len() == 0 || is_comment(first, "#"))
        continue;
      if (word_of(line, 2).len() != 0 || !parse_decimal(word_of(line, 1), number) || number == 0)
        bad_line(path, line_number, line);
      else if (first == "start_beat") begin
        figure_start_beat = number;
        has_start = 1'b1;
      end
      else if (first == "end_word") begin
        figure_end_word = number;
        has_end = 1'b1;
      end
      else
        bad_line(path, line_number, line);
    end
    $fclose(file);
    if (!failed && !(has_start && has_end))
      fail({path, " needs start_beat and end_word"});
    if (!failed && figure_start_beat > beat_count)
      fail($sformatf("%s starts at beat %0d of %0d", path, figure_start_beat, beat_count));
    if (!failed && figure_end_word > word_section_start[word_sections])
      fail($sformatf("%s ends at word %0d of %0d", path, figure_end_word, word_section_start[word_sections]));
    has_figure = 1'b1;
  endtask

  // The limit allows two frames for every pass of every command, because the slots take alternate frames, and
  // the same again for each stall, since a job waiting for result space retries once a frame.
  task automatic set_watchdog();
    longint ring_ratio;
    longint blocks;
    longint argument;
    longint passes;
    longint slowest_pace;
    ring_ratio = longint'($ceil(RING_PERIOD_NS / clock_period_ns));
    blocks = longint'(beat_count) / BLOCK_BEATS + 1;
    slowest_pace = 1;
    watchdog_limit = 20000 + blocks * 4 * FRAME_CYCLES;
    for (int i = 0; i < event_count; i++) begin
      argument = longint'(event_argument[i]);
      passes = longint'(event_argument[i][12:10]) + 1;
      case (event_kind[i])
        KIND_COMMAND:    watchdog_limit += (2 * passes + 2) * FRAME_CYCLES;
        KIND_PACE:       slowest_pace = argument > slowest_pace ? argument : slowest_pace;
        KIND_STALL:      watchdog_limit += argument + 2 * FRAME_CYCLES;
        KIND_WAIT:       watchdog_limit += argument;
        KIND_RESET:      watchdog_limit += argument + 16;
        KIND_RING:       watchdog_limit += 64 * ring_ratio;
        KIND_RING_RESET: watchdog_limit += (argument + 4) * ring_ratio;
        default:         ;
      endcase
    end
    watchdog_limit += longint'(beat_count) * slowest_pace;
  endtask

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name) || test_name.len() == 0)
      fail("no +test=<name> given");
    if ($value$plusargs("cases=%s", cases_root) && (cases_root.len() == 0 || cases_root.getc(cases_root.len() - 1) != "/"))
      fail({"+cases must name a folder ending in /, not '", cases_root, "'"});
    case_folder = {cases_root, test_name, "/"};
    if (!failed) load_beats({case_folder, "beats.hex"});
    if (!failed) load_events({case_folder, "events.txt"});
    if (!failed) load_results({case_folder, "results.txt"});
    if (!failed) load_frames({case_folder, "ring.txt"});
    if (!failed) load_figure({case_folder, "figure.txt"}, test_name == "workload");
    if (!failed && word_sections != reset_events + 1)
      fail($sformatf("results.txt has %0d cuts for %0d reset events", word_sections - 1, reset_events));
    if (!failed && frame_sections != ring_reset_events + 1)
      fail($sformatf("ring.txt has %0d cuts for %0d ring_reset events", frame_sections - 1, ring_reset_events));
    if (!failed) set_watchdog();
  endtask

  // CLOCKS

  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", clock_period_ns))
      clock_period_ns = 7.5;
    if (clock_period_ns <= 0.0)
      fail("+period_ns must be positive");
    load_case();

    // The period is rounded to whole picoseconds, the bench's precision, and split into a low half rounded
    // down and a high half that takes the rest. Rounding each half of 6.667 ns on its own would add 1 ps to
    // every period and let clk drift against ring_clk.
    period_ps = longint'(clock_period_ns * 1000.0);
    if (period_ps < 2 || real'(period_ps) < 990.0 * clock_period_ns || real'(period_ps) > 1010.0 * clock_period_ns)
      fail($sformatf("+period_ns=%f is not within 1%% of a whole number of picoseconds", clock_period_ns));
    while (!failed) begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // CLK DOMAIN STATE

  longint cycle = 0;
  bit reset_seen = 1'b0;
  int cycles_since_release = 0;
  bit running = 1'b0;
  bit rst_n_next = 1'b1;

  // sample thread
  int beats_accepted = 0;
  int next_beat = 0;
  bit beat_offered = 1'b0;
  logic [31:0] beat_word = '0;
  int pace = 1;
  longint last_beat_cycle = -1000;
  bit stopped = 1'b0;

  // event thread
  int event_index = 0;
  bit event_busy = 1'b0;
  bit command_offered = 1'b0;
  logic [63:0] command_word = '0;
  int stall_left = 0;
  int wait_left = 0;
  int reset_left = 0;
  int drain_left = 0;
  bit draining = 1'b0;

  // result monitor
  int result_section = 0;
  int result_next = 0;
  int words_received = 0;
  bit word_parity = 1'b0;
  logic [3:0] job_channel = '0;
  bit holding = 1'b0;
  logic [63:0] held_word = '0;

  // figure
  longint figure_start_cycle = -1;
  longint figure_end_cycle = -1;

  // ring requests from the event thread
  // These and the ring thread's answers (ring_running, ring_frames_sent, ring_resets_done, frames_complete) are
  // written with nonblocking assignments. Where edges of clk and ring_clk meet, each thread then reads the
  // other's values from before the edge, whichever of the two runs first.
  logic [39:0] posted_frame = '0;
  int ring_frames_posted = 0;
  int ring_resets_posted = 0;
  int ring_reset_length = 0;

  // RING DOMAIN STATE

  longint ring_cycle = 0;
  bit ring_reset_seen = 1'b0;
  int ring_cycles_since_release = 0;
  bit ring_running = 1'b0;
  bit ring_rst_n_next = 1'b1;
  int ring_reset_left = 0;
  int ring_resets_served = 0;
  int ring_resets_done = 0;

  // ring driver
  bit sending = 1'b0;
  int ring_frames_started = 0;
  int ring_frames_sent = 0;
  logic [39:0] frame_out = '0;
  int byte_index = 0;
  bit frame_just_taken = 1'b0;

  // ring monitor
  logic [39:0] sent_frames [MAX_FRAMES];
  int sent_head = 0;
  int sent_tail = 0;
  logic [39:0] frame_in = '0;
  int bytes_in = 0;
  int ring_section = 0;
  int ring_next = 0;
  bit frames_complete = 1'b0;

  // RESULT CHECKS

  task automatic check_word(input logic [63:0] word);
    if (word[4] !== word_parity)
      fail($sformatf("result word %0d has word bit %0d where %0d was due: %h", words_received + 1, word[4], word_parity, word));
    if (!word[4]) begin
      if (word[63:58] !== '0)
        fail($sformatf("result word %0d has reserved bits 63:58 set: %h", words_received + 1, word));
      if ((word[5] || word[6]) && !word[7] || word[5] && word[6])
        fail($sformatf("result word %0d has the flags multipath %0d, direct %0d, fitted %0d", words_received + 1, word[5], word[6], word[7]));
      if (!word[7] && word[57:54] !== '0 || word[57:54] > 4'd12)
        fail($sformatf("result word %0d has exponent %0d with fitted %0d", words_received + 1, word[57:54], word[7]));
      job_channel = word[3:0];
    end
    else begin
      if (word[7:5] !== '0)
        fail($sformatf("result word %0d has reserved bits 7:5 set: %h", words_received + 1, word));
      if (word[3:0] !== job_channel)
        fail($sformatf("result word %0d is channel %0d after word 0 of channel %0d", words_received + 1, word[3:0], job_channel));
    end
    word_parity = !word_parity;

    if (result_next >= word_section_start[result_section + 1])
      fail($sformatf("result word %0d (%h) is one more than expected", words_received + 1, word));
    if (word !== expected_words[result_next])
      fail($sformatf("result word %0d is %h, expected %h", words_received + 1, word, expected_words[result_next]));
    result_next++;
    words_received++;
    if (words_received == figure_end_word)
      figure_end_cycle = cycle;
  endtask

  function automatic bit results_complete();
    return result_section == word_sections - 1 && result_next == word_section_start[word_sections] && frames_complete;
  endfunction

  task automatic finish_run();
    if (has_figure) begin
      if (figure_start_cycle < 0 || figure_end_cycle < 0)
        fail("the figure's start beat or end word was never taken");
      $display("FIGURE epoch_cycles %0d", figure_end_cycle - figure_start_cycle);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // EVENT THREAD

  task automatic start_event();
    logic [63:0] argument;
    argument = event_argument[event_index];
    event_busy = 1'b1;
    case (event_kind[event_index])
      KIND_COMMAND: begin
        command_offered = 1'b1;
        command_word = argument;
      end
      KIND_PACE: begin
        pace = int'(argument);
        event_busy = 1'b0;
      end
      KIND_STALL: begin
        stall_left = int'(argument) > stall_left ? int'(argument) : stall_left;
        event_busy = 1'b0;
      end
      KIND_WAIT: begin
        wait_left = int'(argument);
        event_busy = wait_left != 0;
      end
      KIND_RING: begin
        posted_frame <= argument[39:0];
        ring_frames_posted <= ring_frames_posted + 1;
      end
      KIND_RESET: begin
        rst_n_next = 1'b0;
        reset_left = int'(argument);
        result_section++;
        result_next = word_section_start[result_section];
        word_parity = 1'b0;
      end
      KIND_RING_RESET: begin
        ring_reset_length <= int'(argument);
        ring_resets_posted <= ring_resets_posted + 1;
      end
      KIND_STOP: begin
        stopped = 1'b1;
        event_busy = 1'b0;
      end
      KIND_END: ;
      default: ;
    endcase
    if (!event_busy)
      event_index++;
  endtask

  // Steps the event in progress by one cycle and reports whether it has completed.
  function automatic bit event_completes(input bit command_taken);
    case (event_kind[event_index])
      KIND_COMMAND: begin
        if (command_taken)
          command_offered = 1'b0;
        return command_taken;
      end
      KIND_WAIT: begin
        wait_left--;
        return wait_left == 0;
      end
      KIND_RESET: begin
        reset_left--;
        if (reset_left == 0)
          rst_n_next = 1'b1;
        return reset_left == 0;
      end
      KIND_RING:       return ring_frames_sent == ring_frames_posted;
      KIND_RING_RESET: return ring_resets_done == ring_resets_posted;
      default:         return 1'b0;
    endcase
  endfunction

  // CLK DOMAIN

  always @(posedge clk) begin
    bit beat_taken;
    bit command_taken;
    bit word_taken;

    cycle++;
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog after %0d cycles: event %0d of %0d, %0d beats taken, %0d words and %0d ring frames received",
                     cycle, event_index + 1, event_count, beats_accepted, words_received, ring_next));

    // reset and X checks
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
      cycles_since_release = 0;
      if (sample_ready !== 1'b0 || command_ready !== 1'b0 || result_valid !== 1'b0)
        fail($sformatf("sample_ready %b, command_ready %b, result_valid %b while rst_n is low", sample_ready, command_ready, result_valid));
    end
    else if (reset_seen && cycles_since_release < 5) begin
      cycles_since_release++;
      if (cycles_since_release <= 3 && (sample_ready !== 1'b0 || command_ready !== 1'b0))
        fail($sformatf("sample_ready %b, command_ready %b at edge %0d after rst_n rose", sample_ready, command_ready, cycles_since_release));
      if (cycles_since_release == 4 && (sample_ready !== 1'b1 || command_ready !== 1'b1))
        fail($sformatf("sample_ready %b, command_ready %b at edge 4 after rst_n rose", sample_ready, command_ready));
    end
    if (reset_seen && $isunknown({sample_ready, command_ready, result_valid}))
      fail($sformatf("sample_ready %b, command_ready %b, result_valid %b", sample_ready, command_ready, result_valid));
    if (reset_seen && result_valid && $isunknown(result_data))
      fail($sformatf("result_data %h while result_valid is 1", result_data));

    // result hold
    if (rst_n && holding && (result_valid !== 1'b1 || result_data !== held_word))
      fail($sformatf("result_valid %b, result_data %h changed from %h while result_ready was 0", result_valid, result_data, held_word));
    holding = rst_n && result_valid && !result_ready;
    held_word = result_data;

    // handshakes
    // Nothing counts before the first reset has acted, since the design may
    // start from any state.
    beat_taken = reset_seen && rst_n && sample_valid && sample_ready;
    command_taken = reset_seen && rst_n && command_valid && command_ready;
    word_taken = reset_seen && rst_n && result_valid && result_ready;

    if (word_taken)
      check_word(result_data);

    if (beat_taken) begin
      beats_accepted++;
      if (beats_accepted == figure_start_beat)
        figure_start_cycle = cycle;
      beat_offered = 1'b0;
      last_beat_cycle = cycle;
    end

    if (stall_left > 0)
      stall_left--;

    // initial reset
    if (cycle == 1)
      rst_n_next = 1'b0;
    if (cycle == INITIAL_RESET_CYCLES + 1)
      rst_n_next = 1'b1;
    if (!running && cycle > INITIAL_RESET_CYCLES + 1 && ring_running)
      running = 1'b1;

    // events
    if (running && event_busy) begin
      if (event_kind[event_index] == KIND_END) begin
        if (!draining && results_complete()) begin
          draining = 1'b1;
          drain_left = DRAIN_CYCLES;
        end
        else if (draining) begin
          drain_left--;
          if (drain_left == 0)
            finish_run();
        end
      end
      else if (event_completes(command_taken)) begin
        event_busy = 1'b0;
        event_index++;
      end
    end
    while (running && !event_busy && event_index < event_count && beats_accepted >= event_beat[event_index])
      start_event();

    // drive
    if (running && !beat_offered && cycle - last_beat_cycle >= longint'(pace) - 1 && !stopped && next_beat < beat_count) begin
      beat_offered = 1'b1;
      beat_word = beats[next_beat];
      next_beat++;
    end
    sample_valid <= beat_offered;
    sample_data <= beat_word;
    command_valid <= command_offered;
    command_data <= command_word;
    result_ready <= stall_left == 0;
    rst_n <= rst_n_next;
  end

  // RING CHECKS

  task automatic check_frame(input logic [39:0] frame);
    logic [39:0] sent;
    logic [2:0] node;
    logic [7:0] status;
    bit is_write;
    if (sent_head == sent_tail)
      fail($sformatf("ring frame %h returned with none in flight", frame));
    sent = sent_frames[sent_head % MAX_FRAMES];
    sent_head++;
    node = sent[34:32];
    is_write = sent[39];
    status = frame[7:0];
    if (frame[39:24] !== sent[39:24])
      fail($sformatf("ring frame %h returned with another header or address than %h", frame, sent));
    if (status[7:4] !== 4'h0)
      fail($sformatf("ring frame %h returned with reserved status bits set", frame));
    if (node > 3'd4 && frame !== sent)
      fail($sformatf("ring frame %h to a missing node returned changed, as %h", sent, frame));
    if (node <= 3'd4) begin
      if (status[3:0] == 4'h0)
        fail($sformatf("ring frame %h to node %0d returned without a status", frame, node));
      if (status[0] && (status[1] || status[2]))
        fail($sformatf("ring frame %h returned both executed and refused", frame));
      if (is_write && frame[23:8] !== sent[23:8])
        fail($sformatf("ring write %h returned with its data changed, as %h", sent, frame));
      if (!is_write && status[0] && sent[31:24] == 8'h00 && frame[23:8] !== 16'(node))
        fail($sformatf("ID read of node %0d returned %h", node, frame));
      if (!is_write && status[0] && node == 3'd0 && sent[31:24] == 8'h05 && frame[23:8] !== 16'h0000)
        fail($sformatf("SHAPE_HI read returned %h", frame));
    end

    if (ring_next >= frame_section_start[ring_section + 1])
      fail($sformatf("ring frame %h is one more than expected", frame));
    if (frame !== expected_frames[ring_next])
      fail($sformatf("ring frame %0d is %h, expected %h", ring_next + 1, frame, expected_frames[ring_next]));
    ring_next++;
  endtask

  // RING DOMAIN

  always @(posedge ring_clk) begin
    bit byte_taken;

    ring_cycle++;

    // reset and X checks
    if (ring_rst_n === 1'b0) begin
      ring_reset_seen = 1'b1;
      ring_cycles_since_release = 0;
      if (ring_in_ready !== 1'b0)
        fail($sformatf("ring_in_ready %b while ring_rst_n is low", ring_in_ready));
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid %b while ring_rst_n is low", ring_out_valid));
    end
    else if (ring_reset_seen && ring_cycles_since_release < 4) begin
      ring_cycles_since_release++;
      if (ring_cycles_since_release <= 3 && ring_in_ready !== 1'b0)
        fail($sformatf("ring_in_ready %b at ring_clk edge %0d after ring_rst_n rose", ring_in_ready, ring_cycles_since_release));
      if (ring_cycles_since_release == 4 && ring_in_ready !== 1'b1)
        fail($sformatf("ring_in_ready %b at ring_clk edge 4 after ring_rst_n rose", ring_in_ready));
    end
    if (ring_reset_seen && $isunknown({ring_in_ready, ring_out_valid}))
      fail($sformatf("ring_in_ready %b, ring_out_valid %b", ring_in_ready, ring_out_valid));
    if (ring_reset_seen && ring_out_valid && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data %h while ring_out_valid is 1", ring_out_data));
    if (ring_rst_n && frame_just_taken && ring_in_ready !== 1'b0)
      fail("ring_in_ready stayed 1 after the fifth byte of a frame");

    // ring_in
    byte_taken = ring_reset_seen && ring_in_valid && ring_in_ready;
    frame_just_taken = 1'b0;
    if (byte_taken) begin
      byte_index++;
      if (byte_index == 5) begin
        sent_frames[sent_tail % MAX_FRAMES] = frame_out;
        sent_tail++;
        sending = 1'b0;
        frame_just_taken = 1'b1;
        ring_frames_sent <= ring_frames_sent + 1;
      end
    end

    // ring_out
    if (ring_reset_seen && ring_rst_n && ring_out_valid) begin
      frame_in = {frame_in[31:0], ring_out_data};
      bytes_in++;
      if (bytes_in == 5) begin
        check_frame(frame_in);
        bytes_in = 0;
      end
    end
    else if (ring_reset_seen && ring_rst_n && bytes_in != 0)
      fail($sformatf("ring_out_valid fell after %0d bytes of a frame", bytes_in));

    // resets
    if (ring_cycle == 1) begin
      ring_rst_n_next = 1'b0;
      ring_reset_left = INITIAL_RING_RESET_CYCLES;
    end
    else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n_next = 1'b1;
        ring_running <= 1'b1;
        ring_resets_done <= ring_resets_served;
      end
    end
    else if (ring_resets_served != ring_resets_posted) begin
      ring_resets_served++;
      ring_rst_n_next = 1'b0;
      ring_reset_left = ring_reset_length;
      ring_section++;
      ring_next = frame_section_start[ring_section];
      bytes_in = 0;
      sent_head = sent_tail;
    end

    // next byte
    if (!sending && ring_frames_started != ring_frames_posted) begin
      sending = 1'b1;
      byte_index = 0;
      frame_out = posted_frame;
      ring_frames_started++;
    end
    ring_in_valid <= sending;
    if (sending)
      ring_in_data <= frame_out[39 - 8 * byte_index -: 8];
    ring_rst_n <= ring_rst_n_next;
    frames_complete <= ring_section == frame_sections - 1 && ring_next == frame_section_start[frame_sections];
  end

endmodule
