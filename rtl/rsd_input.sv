// Input port and packet rules

module rsd_input
  import rsd_gf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       s_axis_tvalid,
  output logic       s_axis_tready,
  input  logic [7:0] s_axis_tdata,
  input  logic [3:0] s_axis_tuser,
  input  logic       s_axis_tdest,
  input  logic       s_axis_tlast,

  output logic       sym_valid,
  output logic [2:0] sym_valid_copy,
  output logic [7:0] sym_data,
  output logic [3:0] sym_rel,
  output logic [7:0] sym_index,
  output logic       sym_first,
  output logic       sym_last,
  output logic [2:0] frame_number,
  output logic [2:0] frame_trials,
  output logic       frame_tlast_missing,
  output logic       frame_spacing_flag,
  output logic       frame_abort,

  output logic       answer_valid,
  output logic [7:0] answer_beat0,
  output logic [7:0] answer_beat1,
  input  logic       answer_pop
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [7:0] LAST_INDEX = 8'd254;
  localparam logic [2:0] RESET_TRIALS = 3'd4;
  localparam int VALID_COPIES = 3;

  // Copy the reset locally, one copy for the frame state and one for the rest
  (* keep *) logic unit_rst;
  (* keep *) logic port_rst;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_rst <= rst;
  end

  // port registers
  logic       handshake;
  logic       config_idle;
  logic       config_push_now;
  logic       port_valid;
  logic       port_config_first;
  logic [7:0] port_data;
  logic [3:0] port_rel;
  logic       port_dest;
  logic       port_last;

  assign handshake = s_axis_tvalid && s_axis_tready;
  assign config_push_now = handshake && s_axis_tdest && config_idle;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      port_valid <= 1'b0;
      config_idle <= 1'b1;
    end else begin
      port_valid <= handshake;
      if (handshake && s_axis_tdest) begin
        config_idle <= s_axis_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_config_first <= config_idle;
    port_data <= s_axis_tdata;
    port_rel <= s_axis_tuser;
    port_dest <= s_axis_tdest;
    port_last <= s_axis_tlast;
  end

  // classify the registered beat
  logic       data_beat;
  logic       config_first;
  logic [1:0] data_history;
  logic       too_close;
  logic       data_kept;
  logic [7:0] data_count;
  logic       frame_closes;
  logic       packet_short;

  assign data_beat = port_valid && !port_dest;
  assign config_first = port_valid && port_dest && port_config_first;
  assign too_close = data_history != 2'b00;
  assign data_kept = data_beat && !too_close;
  assign frame_closes = data_kept && data_count == LAST_INDEX;
  assign packet_short = data_kept && port_last && data_count != LAST_INDEX;

  // frame state
  // Every data handshake counts for the spacing check, including one that was discarded itself.
  logic [2:0] current_frame;
  logic [2:0] trial_count;
  logic [2:0] current_trials;
  logic       spacing_flag;
  logic [7:0] short_count;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      data_history <= 2'b00;
      data_count <= '0;
      current_frame <= '0;
      spacing_flag <= 1'b0;
      short_count <= '0;
      trial_count <= RESET_TRIALS;
      current_trials <= RESET_TRIALS;
    end else begin
      data_history <= {data_history[0], data_beat};

      if (data_beat && too_close) begin
        spacing_flag <= 1'b1;
      end else if (frame_closes) begin
        spacing_flag <= 1'b0;
      end

      if (data_kept && data_count == 8'd0) begin
        current_trials <= trial_count;
      end

      if (frame_closes || packet_short) begin
        data_count <= '0;
      end else if (data_kept) begin
        data_count <= data_count + 8'd1;
      end

      if (frame_closes) begin
        current_frame <= current_frame + 3'd1;
      end

      // Restart the count when an answer takes it
      // A short packet and a first configuration beat are never in the register stage together.
      if (config_first) begin
        short_count <= '0;
      end else if (packet_short && short_count != 8'hff) begin
        short_count <= short_count + 8'd1;
      end

      if (config_first && port_data >= 8'd1 && port_data <= 8'd4) begin
        trial_count <= port_data[2:0];
      end
    end
  end

  // symbol outputs
  (* keep *)
  always_ff @(posedge clk) begin
    if (port_rst) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= data_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      sym_last <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      sym_last <= frame_closes;
      frame_abort <= packet_short;
    end
  end

  always_ff @(posedge clk) begin
    sym_data <= dual_to_conv(port_data);
    sym_rel <= port_rel;
    sym_index <= data_count;
    sym_first <= data_count == 8'd0;
    frame_number <= current_frame;
    frame_trials <= (data_count == 8'd0) ? trial_count : current_trials;
    frame_tlast_missing <= !port_last;
    frame_spacing_flag <= spacing_flag;
  end

  // Copy the symbol valid for the sorter locators and the frame store
  for (genvar c = 0; c < VALID_COPIES; c++) begin : g_valid
    (* keep *) logic valid;

    (* keep *)
    always_ff @(posedge clk) begin
      if (port_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= data_kept;
      end
    end

    assign sym_valid_copy[c] = valid;
  end

  // answer for a configuration packet
  logic       refused;
  logic [2:0] trials_after;
  logic [15:0] answer_new;

  assign refused = port_data < 8'd1 || port_data > 8'd4;
  assign trials_after = refused ? trial_count : port_data[2:0];
  assign answer_new = {refused, 4'b0000, trials_after, short_count};

  // answer queue, head in entry 0
  logic [15:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [1:0]  push_slot;
  logic [2:0]  answers_pending;

  assign queue_count_next = queue_count + {2'b00, config_first} - {2'b00, answer_pop};
  assign push_slot = 2'(queue_count - {2'b00, answer_pop});
  assign answers_pending = queue_count + {2'b00, config_first} + {2'b00, config_push_now};

  always_ff @(posedge clk) begin
    if (answer_pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_entry[i] <= queue_entry[i + 1];
      end
    end
    if (config_first) begin
      queue_entry[push_slot] <= answer_new;
    end
  end

  // drop tready once a handshake has filled the queue
  // The count includes the configuration beat accepted in this cycle, so the queue can never overflow. An answer
  // popped in this cycle still counts, so tready rises in the cycle after its first beat is on the port.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      queue_count <= '0;
      answer_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      answer_valid <= queue_count_next != 3'd0;
      s_axis_tready <= answers_pending < 3'(QUEUE_DEPTH);
    end
  end

  assign answer_beat0 = queue_entry[0][15:8];
  assign answer_beat1 = queue_entry[0][7:0];

  // check the queue bounds
  always_ff @(posedge clk) begin
    if (!unit_rst) begin
      assert (!(config_first && !answer_pop && queue_count == 3'(QUEUE_DEPTH)))
        else $error("answer queue overflow");
      assert (!(answer_pop && !answer_valid))
        else $error("answer popped from an empty queue");
    end
  end

endmodule
