// Output port, correction merge and answers

module rsd_output
  import rsd_gf_pkg::*;
#(
  parameter int OUTPUT_LEAD = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // frame descriptor, valid with start
  input  logic        start,
  input  logic [2:0]  start_copy,
  input  logic [2:0]  frame_number,
  input  logic        corr_parity,
  input  logic [1:0]  corr_trial,
  input  logic [4:0]  corr_count,
  input  logic [7:0]  status0,
  input  logic [7:0]  status1,

  // frame store
  output logic        frame_read,
  output logic        frame_read_bank,
  output logic [7:0]  frame_read_address,
  input  logic [31:0] frame_read_data,

  // correction list
  output logic        corr_read,
  output logic [7:0]  corr_address,
  input  logic [15:0] corr_rdata,

  // answer queue
  input  logic        answer_valid,
  input  logic [7:0]  answer_beat0,
  input  logic [7:0]  answer_beat1,
  output logic        answer_pop,

  output logic        m_axis_tvalid,
  output logic [7:0]  m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tdest,
  output logic        m_axis_tlast
);

  // start to first frame read, first read three cycles ahead of its first beat
  localparam int FETCH_DELAY = OUTPUT_LEAD - 4;
  localparam logic [3:0] LEAD_LAST = 4'(FETCH_DELAY - 2);
  localparam logic [7:0] FIRST_POSITION = 8'd254;
  localparam logic [7:0] LAST_FETCH = 8'd222;
  localparam logic [7:0] STATUS1_POSITION = 8'd30;
  // a correction read in the cycle of position 35 can still serve position 32
  localparam logic [7:0] LAST_READ_POSITION = 8'd35;
  localparam int PREFETCH_DEPTH = 4;
  // an answer may start until five cycles before the burst
  localparam logic [3:0] ANSWER_LAST_LEAD = 4'(OUTPUT_LEAD - 6);
  localparam int WORD_BYTES = 4;

  (* keep *) logic unit_rst;

  always_ff @(posedge clk) begin
    unit_rst <= rst;
  end

  // gate the clock while idle
  logic frame_active;
  logic answer_second;
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = unit_rst || start || frame_active || answer_valid || answer_second || m_axis_tvalid;

  rsd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // latch the descriptor
  logic       bank;
  logic [1:0] slot;
  logic       list_parity;
  logic [1:0] list_trial;
  logic [4:0] list_count;
  logic [7:0] status_beat0;
  logic [7:0] status_beat1;

  always_ff @(posedge gated_clk) begin
    if (start_copy[0]) begin
      bank <= frame_number[0];
      slot <= frame_number[2:1];
      list_parity <= corr_parity;
      list_trial <= corr_trial;
      list_count <= corr_count;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_copy[1]) begin
      status_beat0 <= status0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_copy[2]) begin
      status_beat1 <= status1;
    end
  end

  // burst control
  logic       lead_run;
  logic [3:0] lead_count;
  logic       fetch_run;
  logic [7:0] fetch_beat;
  (* keep *) logic compute_run;
  (* keep *) logic compute_run_copy;
  logic [7:0] position;
  logic       data_beat;
  logic       burst_done;

  assign data_beat = compute_run && position[7:5] != 3'b000;
  assign burst_done = compute_run && position == STATUS1_POSITION;

  // Register the burst flag twice from one next state
  // The copy drives the port registers, so that neither flop drives more than 24 loads.
  logic compute_next;

  always_comb begin
    compute_next = compute_run;
    if (unit_rst || start || burst_done) begin
      compute_next = 1'b0;
    end else if (fetch_run && fetch_beat == 8'd2) begin
      compute_next = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    compute_run <= compute_next;
    compute_run_copy <= compute_next;
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      frame_active <= 1'b0;
      lead_run <= 1'b0;
      lead_count <= '0;
      fetch_run <= 1'b0;
      fetch_beat <= '0;
      position <= FIRST_POSITION;
    end else if (start) begin
      frame_active <= 1'b1;
      lead_run <= 1'b1;
      lead_count <= '0;
      fetch_run <= 1'b0;
      fetch_beat <= '0;
      position <= FIRST_POSITION;
    end else begin
      if (lead_run) begin
        lead_count <= lead_count + 4'd1;
        if (lead_count == LEAD_LAST) begin
          lead_run <= 1'b0;
          fetch_run <= 1'b1;
        end
      end

      if (fetch_run) begin
        fetch_beat <= fetch_beat + 8'd1;
        if (fetch_beat == LAST_FETCH) begin
          fetch_run <= 1'b0;
        end
      end

      if (compute_run) begin
        position <= position - 8'd1;
      end

      if (burst_done) begin
        frame_active <= 1'b0;
      end
    end
  end

  // read one frame word for every four beats
  logic frame_read_delay;
  logic [31:0] word;

  assign frame_read = fetch_run && fetch_beat[1:0] == 2'b00;
  assign frame_read_bank = bank;
  assign frame_read_address = {slot, fetch_beat[7:2]};

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      frame_read_delay <= 1'b0;
    end else begin
      frame_read_delay <= frame_read;
    end
  end

  // Register the second stage in four copies, one per byte of the word
  for (genvar c = 0; c < WORD_BYTES; c++) begin : g_word
    (* keep *) logic load;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        load <= 1'b0;
      end else begin
        load <= frame_read_delay;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (load) begin
        word[8 * c +: 8] <= frame_read_data[8 * c +: 8];
      end
    end
  end

  // prefetch corrections, descending position
  // Four entries cover the read latency, so a correction can be applied on every beat.
  logic [15:0] fifo_entry [PREFETCH_DEPTH];
  logic [2:0]  fifo_count;
  logic [2:0]  pending;
  logic [2:0]  space;
  logic [4:0]  read_issued;
  logic [1:0]  corr_read_delay;
  logic        read_open;
  logic        read_next;
  logic        head_valid;
  logic [7:0]  head_position;
  logic [7:0]  head_value;
  logic        corr_hit;
  logic        fifo_push;
  logic [1:0]  push_slot;

  assign head_valid = fifo_count != 3'd0;
  assign head_position = fifo_entry[0][15:8];
  assign head_value = fifo_entry[0][7:0];
  assign corr_hit = data_beat && head_valid && head_position == position;

  assign space = pending - {2'b00, corr_hit};
  assign read_open = frame_active && !(compute_run && position < LAST_READ_POSITION + 8'd1);
  assign read_next = read_open && read_issued != list_count && space < 3'(PREFETCH_DEPTH);
  assign fifo_push = corr_read_delay[1];
  assign push_slot = 2'(fifo_count - {2'b00, corr_hit});

  always_ff @(posedge gated_clk) begin
    if (unit_rst || start) begin
      corr_read <= 1'b0;
      pending <= '0;
      read_issued <= '0;
      fifo_count <= '0;
    end else begin
      corr_read <= read_next;
      pending <= space + {2'b00, read_next};
      read_issued <= read_issued + {4'b0000, read_next};
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, corr_hit};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      corr_read_delay <= 2'b00;
    end else begin
      corr_read_delay <= {corr_read_delay[0], corr_read};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_next) begin
      corr_address <= {list_parity, list_trial, read_issued};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (corr_hit) begin
      for (int i = 0; i < PREFETCH_DEPTH - 1; i++) begin
        fifo_entry[i] <= fifo_entry[i + 1];
      end
    end
    if (fifo_push) begin
      fifo_entry[push_slot] <= corr_rdata;
    end
  end

  // merge the correction into the beat
  logic [1:0] lane;
  logic [7:0] received;
  logic [7:0] corrected;

  assign lane = 2'd2 - position[1:0];
  assign received = word[{lane, 3'b000} +: 8];
  assign corrected = received ^ (corr_hit ? head_value : 8'h00);

  // send answers only between frame bursts
  // An answer may still begin in the first cycles after start, because it then ends four cycles before the burst.
  logic [7:0] answer_hold;
  logic       answer_window;

  assign answer_window = !frame_active || (lead_run && lead_count < ANSWER_LAST_LEAD);
  assign answer_pop = answer_valid && !unit_rst && answer_window && !answer_second;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      answer_second <= 1'b0;
    end else begin
      answer_second <= answer_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (answer_pop) begin
      answer_hold <= answer_beat1;
    end
  end

  // drive the port
  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tdest <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (data_beat) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= conv_to_dual(corrected);
      m_axis_tuser <= 1'b0;
      m_axis_tdest <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (compute_run_copy) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= burst_done ? status_beat1 : status_beat0;
      m_axis_tuser <= 1'b1;
      m_axis_tdest <= 1'b0;
      m_axis_tlast <= burst_done;
    end else if (answer_pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= answer_beat0;
      m_axis_tuser <= 1'b1;
      m_axis_tdest <= 1'b1;
      m_axis_tlast <= 1'b0;
    end else if (answer_second) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= answer_hold;
      m_axis_tuser <= 1'b1;
      m_axis_tdest <= 1'b1;
      m_axis_tlast <= 1'b1;
    end else begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tdest <= 1'b0;
      m_axis_tlast <= 1'b0;
    end
  end

  // check the burst schedule
  always_ff @(posedge clk) begin
    if (!unit_rst) begin
      assert (!(start && frame_active))
        else $error("output started during a burst");
      assert (!(compute_run && answer_second))
        else $error("answer met a frame burst");
      assert (!(fifo_push && fifo_count == 3'(PREFETCH_DEPTH) && !corr_hit))
        else $error("correction prefetch overflow");
      assert (!(data_beat && head_valid && head_position > position))
        else $error("correction list out of order");
    end
  end

  // check the static lead
  always_ff @(posedge clk) begin
    assert (FETCH_DELAY >= 2 && OUTPUT_LEAD - 6 <= FETCH_DELAY - 1)
      else $error("OUTPUT_LEAD too short");
  end

endmodule
