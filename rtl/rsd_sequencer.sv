// Frame timeline and trial decision

module rsd_sequencer #(
  parameter int RING_CELLS = 8,
  parameter int OUTPUT_LEAD = 8
) (
  input  logic       clk,
  input  logic       rst,

  // closing beat of a frame
  input  logic       sym_valid,
  input  logic       sym_last,
  input  logic [2:0] frame_number,
  input  logic [2:0] frame_trials,
  input  logic       frame_tlast_missing,
  input  logic       frame_spacing_flag,

  // erasure unit
  output logic       decode_parity,
  output logic [2:0] decode_trials,
  input  logic [3:0] trial_ready,

  // ring injector
  output logic       inject_start,
  output logic [1:0] inject_trial,
  output logic       inject_parity,

  // Chien-Forney results
  input  logic       result_valid,
  input  logic [1:0] result_trial,
  input  logic       result_success,
  input  logic [4:0] result_degree,

  // output descriptor
  output logic       output_start,
  output logic [2:0] output_start_copy,
  output logic [2:0] output_frame_number,
  output logic       output_corr_parity,
  output logic [1:0] output_corr_trial,
  output logic [4:0] output_corr_count,
  output logic [7:0] output_status0,
  output logic [7:0] output_status1
);

  // Cycle 0 is the port handshake of the frame's 255th beat.

  // ring
  localparam int SLOTS = 34;                                          // slots per trial and ring loop length
  localparam int LAPS = (32 + RING_CELLS - 1) / RING_CELLS;           // passes through the ring per trial
  localparam int TRIAL_SPACING = SLOTS * LAPS;                        // entry to entry of two trials
  localparam int EXIT_DELAY = SLOTS * (LAPS - 1) + 2 * RING_CELLS + 1; // head entry to head on the exit port
  localparam int INJECT_LEAD = 2;                                     // inject_start to head entering cell 0

  // input and erasure unit, adjust when the units change
  localparam int CLOSE_CYCLE = 2;                   // input presents the closing beat
  localparam int TRIAL0_WRITTEN = 16;               // erasure writes the last trial 0 word
  localparam int STORE_MARGIN = 4;                  // trial in the store this long before its entry

  // Chien-Forney unit, adjust when the unit changes
  localparam int SEARCH_SPAN = 27 + 69 + 21;                  // head out to end of search, one trial, at most
  localparam bit CAPTURE_SET = TRIAL_SPACING < SEARCH_SPAN;   // second coefficient set at 11 and 16 cells
  localparam int SEARCH_START = CAPTURE_SET ? 2 : 1;          // head out + stop degree to search start
  localparam int SEARCH_FIRST_WRITE = 6;                      // search start to first correction write
  localparam int SEARCH_RESULT = 69;                          // search start to result, no stalls
  localparam int SEARCH_BUSY = 65;                            // search start to next search start, no stalls
  localparam int SEARCH_STALLS = 21;                          // stall cycles of one search, at most

  // frame spacing and output
  localparam int FRAME_PERIOD = 765;                // closing beats of two frames, at least
  localparam int L_OUT = 704;                       // first data beat on the port
  localparam int START_CYCLE = L_OUT - OUTPUT_LEAD; // output start pulse
  localparam int CORR_READ_LAST = L_OUT + 218;      // last correction read of the output

  // first trial entry
  // Trial 0 enters as soon as its words are stored. With 11 or 16 cells the entry is moved later, so that the next
  // frame's first correction write cannot come before this frame's last correction read.
  localparam int FIRST_WRITE_DELAY = EXIT_DELAY + 16 + SEARCH_START + SEARCH_FIRST_WRITE;
  localparam int ENTRY_STORED = TRIAL0_WRITTEN + STORE_MARGIN;
  localparam int ENTRY_CORR = CORR_READ_LAST + 1 - FRAME_PERIOD - FIRST_WRITE_DELAY;
  localparam int ENTRY_FIRST = (ENTRY_STORED > ENTRY_CORR) ? ENTRY_STORED : ENTRY_CORR;

  // latest result of trial 3, with searches queued behind each other when trials come faster than a search
  function automatic int result_bound();
    int search;
    int free;
    int result;
    free = 0;
    result = 0;
    for (int k = 0; k < 4; k++) begin
      search = ENTRY_FIRST + k * TRIAL_SPACING + EXIT_DELAY + 16 + 4 * k + SEARCH_START;
      if (search < free) begin
        search = free;
      end
      result = search + SEARCH_RESULT + SEARCH_STALLS;
      free = search + SEARCH_BUSY + SEARCH_STALLS;
    end
    return result;
  endfunction

  // timeline
  localparam int INJECT_FIRST = ENTRY_FIRST - INJECT_LEAD;                // inject_start of trial 0
  localparam int RESULT_LAST = result_bound();                            // trial 3 result, latest
  localparam int DECIDE_CYCLE = RESULT_LAST + 1;                          // winner chosen
  localparam int CORR_WRITE_NEXT = FRAME_PERIOD + ENTRY_FIRST + FIRST_WRITE_DELAY; // next frame's first write

  localparam int COUNT_WIDTH = 10;
  localparam int START_COPIES = 3;

  (* keep *) logic unit_rst;

  always_ff @(posedge clk) begin
    unit_rst <= rst;
  end

  // run the frame counter
  logic                   frame_close;
  logic                   timeline_active;
  logic [COUNT_WIDTH-1:0] cycle_count;

  assign frame_close = sym_valid && sym_last;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      timeline_active <= 1'b0;
      cycle_count <= '0;
    end else if (frame_close) begin
      timeline_active <= 1'b1;
      cycle_count <= COUNT_WIDTH'(CLOSE_CYCLE + 1);
    end else if (timeline_active) begin
      cycle_count <= cycle_count + 1'b1;
      if (cycle_count == COUNT_WIDTH'(START_CYCLE)) begin
        timeline_active <= 1'b0;
      end
    end
  end

  // latch the frame
  logic [2:0] decode_number;
  logic       tlast_missing;
  logic       spacing_flag;

  always_ff @(posedge clk) begin
    if (frame_close) begin
      decode_number <= frame_number;
      decode_parity <= frame_number[0];
      decode_trials <= frame_trials;
      tlast_missing <= frame_tlast_missing;
      spacing_flag <= frame_spacing_flag;
    end
  end

  // collect trial readiness
  logic [3:0] ready_seen;

  always_ff @(posedge clk) begin
    if (unit_rst || frame_close) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= ready_seen | trial_ready;
    end
  end

  // start the trials
  logic inject_due;
  logic [1:0] inject_due_trial;

  always_comb begin
    inject_due = 1'b0;
    inject_due_trial = '0;
    for (int k = 0; k < 4; k++) begin
      if (timeline_active && cycle_count == COUNT_WIDTH'(INJECT_FIRST + k * TRIAL_SPACING - 1) && 3'(k) < decode_trials) begin
        inject_due = 1'b1;
        inject_due_trial = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      inject_start <= 1'b0;
    end else begin
      inject_start <= inject_due;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_due) begin
      inject_trial <= inject_due_trial;
      inject_parity <= decode_number[0];
    end
  end

  // collect trial results
  logic [3:0] result_seen;
  logic [3:0] result_pass;
  logic [4:0] result_roots [4];

  always_ff @(posedge clk) begin
    if (unit_rst || frame_close) begin
      result_seen <= '0;
    end else if (result_valid) begin
      result_seen[result_trial] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_pass[result_trial] <= result_success;
      result_roots[result_trial] <= result_degree;
    end
  end

  // pick the lowest successful trial
  logic       decide;
  logic       winner_found;
  logic [1:0] winner;

  assign decide = timeline_active && cycle_count == COUNT_WIDTH'(DECIDE_CYCLE);

  always_comb begin
    winner_found = 1'b0;
    winner = 2'(decode_trials - 3'd1);
    for (int k = 3; k >= 0; k--) begin
      if (result_pass[k] && result_seen[k] && 3'(k) < decode_trials) begin
        winner_found = 1'b1;
        winner = 2'(k);
      end
    end
  end

  // latch the status of the winner
  logic [4:0] erasures;
  logic [4:0] errors;

  assign erasures = {winner, 3'b000};
  assign errors = result_roots[winner] - erasures;

  always_ff @(posedge clk) begin
    if (decide) begin
      output_frame_number <= decode_number;
      output_corr_parity <= decode_number[0];
      output_corr_trial <= winner;
      output_corr_count <= winner_found ? result_roots[winner] : 5'd0;
      output_status0 <= {!winner_found, tlast_missing, spacing_flag, winner_found ? errors : 5'd0};
      output_status1 <= {winner, 1'b0, winner_found ? erasures : 5'd0};
    end
  end

  // start the output burst
  logic start_due;

  assign start_due = timeline_active && cycle_count == COUNT_WIDTH'(START_CYCLE - 1);

  (* keep *)
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      output_start <= 1'b0;
    end else begin
      output_start <= start_due;
    end
  end

  // Copy the start for the descriptor and each status beat
  for (genvar c = 0; c < START_COPIES; c++) begin : g_start
    (* keep *) logic start;

    (* keep *)
    always_ff @(posedge clk) begin
      if (unit_rst) begin
        start <= 1'b0;
      end else begin
        start <= start_due;
      end
    end

    assign output_start_copy[c] = start;
  end

  // check the schedule
  always_ff @(posedge clk) begin
    if (!unit_rst) begin
      assert (!(frame_close && timeline_active))
        else $error("frame closed while the previous timeline runs");
      if (inject_due) begin
        assert (ready_seen[inject_due_trial])
          else $error("trial %0d injected before its polynomials were stored", inject_due_trial);
      end
      if (result_valid) begin
        assert (timeline_active && cycle_count < COUNT_WIDTH'(DECIDE_CYCLE))
          else $error("trial %0d result after the decision", result_trial);
        assert (3'(result_trial) < decode_trials)
          else $error("result of trial %0d that was not run", result_trial);
      end
      if (decide) begin
        for (int k = 0; k < 4; k++) begin
          assert (!(3'(k) < decode_trials) || result_seen[k])
            else $error("trial %0d has no result at the decision", k);
        end
      end
    end
  end

  // check the static schedule
  always_ff @(posedge clk) begin
    assert (INJECT_FIRST > CLOSE_CYCLE + 1)
      else $error("trial 0 injected before the timeline starts");
    assert (DECIDE_CYCLE < START_CYCLE)
      else $error("decision after the output start");
    assert (CORR_WRITE_NEXT > CORR_READ_LAST)
      else $error("next frame's correction writes meet this frame's reads");
    assert (START_CYCLE < (1 << COUNT_WIDTH))
      else $error("frame counter too narrow");
  end

endmodule
