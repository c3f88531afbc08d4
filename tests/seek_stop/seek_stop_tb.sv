// Egress seek against stale first-word marks
`timescale 1ns/1ps

module seek_stop_tb;

  localparam realtime CORE_HALF = 0.5;
  localparam realtime CPRI_HIGH = 2.034;
  localparam realtime CPRI_LOW = 2.035;
  localparam realtime CPRI_START = 1.3;
  localparam realtime RESET_LENGTH = 64.0;
  localparam int SETTLE_CYCLES = 12;

  // Entry 6 keeps a first-word mark with this tag while the pointers move
  // past it, so that a seek for it must find nothing.
  localparam logic [3:0] STALE_TAG = 4'd5;
  localparam int STALE_ENTRY = 6;
  localparam logic [3:0] ABSENT_TAG = 4'd9;
  localparam logic [3:0] REPEATED_TAG = 4'd0;

  logic core_clk = 0;
  logic cpri_clk = 0;
  logic write_rst_n = 0;
  logic read_rst_n = 0;

  logic         write = 0;
  logic         write_ready;
  logic [255:0] write_data = '0;
  logic         write_first = 0;
  logic [3:0]   write_tag = '0;
  logic         seek = 0;
  logic [3:0]   seek_tag = '0;
  logic         seek_done;
  logic         seek_found;
  logic         read = 0;
  logic         read_valid;
  logic [255:0] read_data;
  logic [15:0]  missed;

  egress_fifo dut (
    .write_clk    (core_clk),
    .write_rst_n  (write_rst_n),
    .read_clk     (cpri_clk),
    .read_rst_n   (read_rst_n),
    .test_enable  (1'b0),
    .write        (write),
    .write_ready  (write_ready),
    .write_data   (write_data),
    .write_first  (write_first),
    .write_tag    (write_tag),
    .seek         (seek),
    .seek_tag     (seek_tag),
    .seek_done    (seek_done),
    .seek_found   (seek_found),
    .read         (read),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .missed_gray  (16'd0),
    .missed       (missed)
  );

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("SEEK STOP FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] seek-stop: %s", $realtime, message);
  endfunction

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(CPRI_START);
    forever begin
      cpri_clk = 1;
      #(CPRI_HIGH);
      cpri_clk = 0;
      #(CPRI_LOW);
    end
  end

  // model of the entries and of both pointers
  bit         entry_first [64];
  logic [3:0] entry_tag [64];
  logic [255:0] entry_data [64];
  logic [6:0] write_pointer = '0;
  logic [6:0] read_pointer = '0;
  int serial = 0;
  int stale_seeks = 0;
  int words_read = 0;

  // write one word and wait for its handshake
  task automatic write_word(bit first, logic [3:0] tag);
    logic [255:0] data;
    serial++;
    data = {8{32'(serial) ^ 32'h5A00_0000}};
    @(posedge core_clk);
    write <= 1;
    write_first <= first;
    write_tag <= tag;
    write_data <= data;
    do @(posedge core_clk); while (write_ready !== 1'b1);
    write <= 0;
    entry_first[write_pointer[5:0]] = first;
    entry_tag[write_pointer[5:0]] = tag;
    entry_data[write_pointer[5:0]] = data;
    write_pointer++;
  endtask

  // Write unmarked words up to the given entry. A word written to entry 6
  // gets the stale mark.
  task automatic write_to(int entry);
    while (write_pointer[5:0] != 6'(entry)) begin
      write_word(write_pointer[5:0] == 6'(STALE_ENTRY), STALE_TAG);
    end
  endtask

  task automatic write_plain(int count);
    repeat (count) write_word(0, '0);
  endtask

  // reset both sides, as a core reset does
  task automatic reset_both();
    write_rst_n <= 0;
    read_rst_n <= 0;
    #(RESET_LENGTH);
    @(posedge core_clk);
    write_rst_n <= 1;
    @(posedge cpri_clk);
    read_rst_n <= 1;
    write_pointer = '0;
    read_pointer = '0;
  endtask

  // seek, compare with the model and read what a found seek opens
  task automatic seek_for(logic [3:0] tag, string label);
    bit expected;
    logic [6:0] expected_pointer;
    int expected_words;
    int words;
    bit stale_outside;
    logic [6:0] pointer;

    // wait for the write pointer to reach the read side
    repeat (SETTLE_CYCLES) @(posedge cpri_clk);

    // the newest first word with the tag between the pointers
    expected = 0;
    stale_outside = entry_first[STALE_ENTRY] && entry_tag[STALE_ENTRY] == tag;
    for (pointer = read_pointer; pointer != write_pointer; pointer++) begin
      if (pointer[5:0] == 6'(STALE_ENTRY)) stale_outside = 0;
      if (entry_first[pointer[5:0]] && entry_tag[pointer[5:0]] == tag) begin
        expected = 1;
        expected_pointer = pointer;
      end
    end
    if (!expected && stale_outside && write_pointer[5:0] >= 6'd3 && write_pointer[5:0] <= 6'd6) stale_seeks++;

    @(posedge cpri_clk);
    seek <= 1;
    seek_tag <= tag;
    @(posedge cpri_clk);
    seek <= 0;
    @(posedge cpri_clk);
    note($sformatf("%s: seek for tag %0d from entry %0d to entry %0d, %s", label, tag, read_pointer[5:0],
                   write_pointer[5:0], seek_found ? "found" : "nothing found"));
    if (seek_done !== 1'b1) fail($sformatf("%s: no seek_done after the seek", label));
    if (seek_found !== expected)
      fail($sformatf("%s: seek for tag %0d between entries %0d and %0d %s, expected %s%s", label, tag,
                     read_pointer[5:0], write_pointer[5:0], seek_found ? "found a word" : "found nothing",
                     expected ? $sformatf("the word at entry %0d", expected_pointer[5:0]) : "nothing",
                     stale_outside ? $sformatf(" (entry %0d holds a stale mark with that tag)", STALE_ENTRY) : ""));
    if (!expected) begin
      read_pointer = write_pointer;
      return;
    end

    // the found word and the unmarked words after it
    expected_words = 0;
    for (pointer = expected_pointer; pointer != write_pointer; pointer++) begin
      if (pointer != expected_pointer && entry_first[pointer[5:0]]) break;
      expected_words++;
    end
    read_pointer = expected_pointer;
    words = 0;
    read <= 1;
    for (int cycle = 0; cycle < expected_words + 6; cycle++) begin
      @(posedge cpri_clk);
      if (cycle == expected_words + 2) read <= 0;
      if (read_valid === 1'b1) begin
        if (words >= expected_words)
          fail($sformatf("%s: word %0d read after the %0d expected", label, words + 1, expected_words));
        else if (read_data !== entry_data[read_pointer[5:0]])
          fail($sformatf("%s: entry %0d read as %h, written as %h", label, read_pointer[5:0], read_data[31:0],
                         entry_data[read_pointer[5:0]][31:0]));
        words++;
        words_read++;
        read_pointer++;
      end
    end
    if (words != expected_words)
      fail($sformatf("%s: %0d words read after the seek, expected %0d", label, words, expected_words));
  endtask

  initial begin
    note("reset of both sides");
    reset_both();

    // marks at entries 0, 6 and 20, each found and read
    note("first lap, marks at entries 0, 6 and 20");
    for (int entry = 0; entry < 40; entry++) begin
      write_word(entry == 0 || entry == STALE_ENTRY || entry == 20,
                 (entry == 0) ? 4'd1 : (entry == 20) ? 4'd3 : STALE_TAG);
    end
    seek_for(4'd1, "first lap");
    seek_for(STALE_TAG, "first lap");
    seek_for(4'd3, "first lap");

    // after a reset, stops of 2 to 7 with entry 6 left from before
    for (int stop = 2; stop <= 7; stop++) begin
      string label;
      label = $sformatf("after a reset, stop %0d", stop);
      reset_both();
      write_plain(stop);
      seek_for(STALE_TAG, label);
      write_word(1, STALE_TAG);
      seek_for(STALE_TAG, label);
    end

    // across the wrap, from entry 60 to stops of 2 to 7
    for (int stop = 2; stop <= 7; stop++) begin
      string label;
      label = $sformatf("across the wrap, stop %0d", stop);
      write_to(60);
      seek_for(ABSENT_TAG, label);
      write_plain(4 + stop);
      seek_for(STALE_TAG, label);
      write_word(1, STALE_TAG);
      seek_for(STALE_TAG, label);
    end

    // two marks with one tag, as a period cut before its seek leaves one
    // behind the next period after a moved tod_sync
    for (int gap = 2; gap <= 6; gap += 2) begin
      string label;
      label = $sformatf("two marks of tag %0d with %0d words between", REPEATED_TAG, gap);
      seek_for(ABSENT_TAG, label);
      write_word(1, REPEATED_TAG);
      write_plain(gap);
      write_word(1, REPEATED_TAG);
      write_plain(3);
      seek_for(REPEATED_TAG, label);
    end

    // the case must have been reached
    note($sformatf("%0d words read back, %0d seeks found nothing with the stop at 3 to 6 while entry %0d held a stale mark of their tag",
                   words_read, stale_seeks, STALE_ENTRY));
    if (stale_seeks == 0) fail("no seek passed over a stale mark at entry 6 with the stop at 3 to 6");

    if (failures > 0) $display("SEEK STOP FAIL (%0d failures)", failures);
    else $display("SEEK STOP PASS");
    $finish;
  end

  initial begin
    #20000.0;
    $display("SEEK STOP FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
