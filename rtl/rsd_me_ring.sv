// Modified-Euclidean ring

module rsd_me_ring #(
  parameter int RING_CELLS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        inject_start,
  input  logic [1:0]  inject_trial,
  input  logic        inject_parity,

  output logic        poly_read,
  output logic [7:0]  poly_address,
  input  logic [63:0] poly_rdata,
  output logic        poly_read_busy,

  output logic [2:0]  exit_valid,
  output logic [2:0]  exit_head,
  output logic [7:0]  exit_rem_r,
  output logic [7:0]  exit_rem_q,
  output logic [7:0]  exit_loc_l,
  output logic [7:0]  exit_loc_u,
  output logic        exit_parity,
  output logic [1:0]  exit_trial,
  output logic [4:0]  exit_stop_degree,
  output logic [5:0]  exit_deg_r,
  output logic [5:0]  exit_deg_q,
  output logic        exit_done
);

  localparam int TRIAL_SLOTS = 34;
  localparam int LAPS = (32 + RING_CELLS - 1) / RING_CELLS;
  localparam logic [1:0] LAST_LAP = 2'(LAPS - 1);
  localparam int CLOSURE_LENGTH = TRIAL_SLOTS - 2 * RING_CELLS;

  // injection schedule, in cycles after inject_start
  localparam logic [5:0] FIRST_SLOT_CYCLE = 6'd2;
  localparam logic [5:0] LAST_SLOT_CYCLE = 6'd35;
  localparam logic [5:0] LAST_READ_CYCLE = 6'd32;

  typedef struct packed {
    logic       valid;
    logic       head;
    logic [1:0] lap;
    logic [7:0] rem_r;
    logic [7:0] rem_q;
    logic [7:0] loc_l;
    logic [7:0] loc_u;
  } slot_t;

  // fields that are read on the head slot only
  typedef struct packed {
    logic       parity;
    logic [1:0] trial;
    logic [4:0] stop_degree;
    logic [5:0] deg_r;
    logic [5:0] deg_q;
    logic       done;
  } head_fields_t;

  // allowed ring sizes
  if (RING_CELLS != 8 && RING_CELLS != 11 && RING_CELLS != 16) begin : g_size_check
    $fatal(1, "rsd_me_ring: RING_CELLS must be 8, 11 or 16");
  end

  slot_t stream [RING_CELLS + 1];
  head_fields_t stream_fields [RING_CELLS + 1];
  slot_t closure [CLOSURE_LENGTH];
  head_fields_t closure_fields;
  slot_t closure_out;
  slot_t last_out;
  head_fields_t last_fields;

  // Local reset copies. The keep attribute is also placed on each clone's process
  // because Yosys merges identical flops when only the declaration carries it.
  (* keep *) logic unit_rst;
  (* keep *) logic closure_rst;

  (* keep *) always_ff @(posedge clk) unit_rst <= rst;
  (* keep *) always_ff @(posedge clk) closure_rst <= rst;

  // injector
  logic [5:0]  inject_cycle;
  logic [5:0]  inject_cycle_next;
  logic        read_due;
  logic        trial_parity;
  logic [1:0]  trial_number;
  logic        injecting;
  logic        inject_head;
  logic        take_hold;
  logic [15:0] hold_first;
  logic [15:0] hold_second;
  logic [15:0] hold_third;
  logic [15:0] inject_field;

  // Clone the word load (48 hold bits) and the source selects. Synthesis merges the
  // selects into the cell 0 datapath, which raises their fanout, so each copy
  // serves one lane or about a dozen sideband bits to stay within 24 loads.
  (* keep *) logic load_first;
  (* keep *) logic load_second;
  (* keep *) logic load_third;
  (* keep *) logic take_word_q;
  (* keep *) logic take_word_u;
  (* keep *) logic take_closure_rl;
  (* keep *) logic take_closure_qu;
  (* keep *) logic take_closure_head;
  (* keep *) logic take_closure_degree;

  always_comb begin
    if (inject_start) begin
      inject_cycle_next = 6'd1;
    end else if (inject_cycle == LAST_SLOT_CYCLE || inject_cycle == 6'd0) begin
      inject_cycle_next = 6'd0;
    end else begin
      inject_cycle_next = inject_cycle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      inject_cycle <= '0;
      read_due <= 1'b0;
      injecting <= 1'b0;
      inject_head <= 1'b0;
    end else begin
      inject_cycle <= inject_cycle_next;
      read_due <= inject_cycle_next[1:0] == 2'd0 && inject_cycle_next != 6'd0
                  && inject_cycle_next <= LAST_READ_CYCLE;
      injecting <= inject_cycle_next >= FIRST_SLOT_CYCLE;
      inject_head <= inject_cycle_next == FIRST_SLOT_CYCLE;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_start) begin
      trial_parity <= inject_parity;
      trial_number <= inject_trial;
    end
  end

  // read one word every four cycles, the first one with inject_start
  always_comb begin
    poly_read = inject_start || read_due;
    if (inject_start) begin
      poly_address = {inject_parity, inject_trial, 1'b0, 4'd0};
    end else begin
      poly_address = {trial_parity, trial_number, 1'b0, inject_cycle[5:2]};
    end
  end

  assign poly_read_busy = poly_read;

  // select the slot sources for the next cycle
  logic word_next;

  assign word_next = inject_cycle_next >= FIRST_SLOT_CYCLE && inject_cycle_next[1:0] == 2'd2;

  always_ff @(posedge clk) begin
    take_hold <= inject_cycle_next >= FIRST_SLOT_CYCLE && inject_cycle_next[1:0] != 2'd2;
  end

  (* keep *) always_ff @(posedge clk) load_first <= word_next;
  (* keep *) always_ff @(posedge clk) load_second <= word_next;
  (* keep *) always_ff @(posedge clk) load_third <= word_next;
  (* keep *) always_ff @(posedge clk) take_closure_rl <= inject_cycle_next < FIRST_SLOT_CYCLE;
  (* keep *) always_ff @(posedge clk) take_closure_qu <= inject_cycle_next < FIRST_SLOT_CYCLE;
  (* keep *) always_ff @(posedge clk) take_closure_head <= inject_cycle_next < FIRST_SLOT_CYCLE;
  (* keep *) always_ff @(posedge clk) take_closure_degree <= inject_cycle_next < FIRST_SLOT_CYCLE;
  (* keep *) always_ff @(posedge clk) take_word_q <= word_next;
  (* keep *) always_ff @(posedge clk) take_word_u <= word_next;

  // The first slot of a word is taken straight from the read data, the other
  // three from the hold register in the following cycles.
  always_ff @(posedge clk) begin
    hold_first <= load_first ? poly_rdata[47:32] : hold_second;
    hold_second <= load_second ? poly_rdata[31:16] : hold_third;
    hold_third <= load_third ? poly_rdata[15:0] : 16'h0000;
  end

  assign inject_field[15:8] = ({8{take_word_q}} & poly_rdata[63:56]) | ({8{take_hold}} & hold_first[15:8]);
  assign inject_field[7:0] = ({8{take_word_u}} & poly_rdata[55:48]) | ({8{take_hold}} & hold_first[7:0]);

  // merge the injected trial into the closure output
  always_comb begin
    stream[0].valid = closure_out.valid || injecting;
    stream[0].head = (take_closure_head && closure_out.head) || inject_head;
    stream[0].lap = {2{take_closure_head}} & closure_out.lap;
    stream[0].rem_r = ({8{take_closure_rl}} & closure_out.rem_r) | {7'd0, inject_head};
    stream[0].loc_l = {8{take_closure_rl}} & closure_out.loc_l;
    stream[0].rem_q = ({8{take_closure_qu}} & closure_out.rem_q) | inject_field[15:8];
    stream[0].loc_u = ({8{take_closure_qu}} & closure_out.loc_u) | inject_field[7:0];
    if (take_closure_head) begin
      stream_fields[0].parity = closure_fields.parity;
      stream_fields[0].trial = closure_fields.trial;
      stream_fields[0].stop_degree = closure_fields.stop_degree;
    end else begin
      stream_fields[0].parity = trial_parity;
      stream_fields[0].trial = trial_number;
      stream_fields[0].stop_degree = {1'b1, trial_number, 2'b00};
    end
    if (take_closure_degree) begin
      stream_fields[0].deg_r = closure_fields.deg_r;
      stream_fields[0].deg_q = closure_fields.deg_q;
      stream_fields[0].done = closure_fields.done;
    end else begin
      stream_fields[0].deg_r = 6'd32;
      stream_fields[0].deg_q = 6'd31;
      stream_fields[0].done = 1'b0;
    end
  end

  // cells
  for (genvar i = 0; i < RING_CELLS; i++) begin : g_cell
    (* keep *) logic cell_rst;
    logic cell_clk;
    logic cell_active;
    slot_t cell_out;
    head_fields_t cell_fields;

    (* keep *) always_ff @(posedge clk) cell_rst <= rst;

    rsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (cell_rst || stream[i].valid || cell_active),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    rsd_me_cell u_cell (
      .clk             (cell_clk),
      .rst             (cell_rst),
      .in_valid        (stream[i].valid),
      .in_head         (stream[i].head),
      .in_lap          (stream[i].lap),
      .in_parity       (stream_fields[i].parity),
      .in_trial        (stream_fields[i].trial),
      .in_stop_degree  (stream_fields[i].stop_degree),
      .in_deg_r        (stream_fields[i].deg_r),
      .in_deg_q        (stream_fields[i].deg_q),
      .in_done         (stream_fields[i].done),
      .in_rem_r        (stream[i].rem_r),
      .in_rem_q        (stream[i].rem_q),
      .in_loc_l        (stream[i].loc_l),
      .in_loc_u        (stream[i].loc_u),
      .out_valid       (cell_out.valid),
      .out_head        (cell_out.head),
      .out_lap         (cell_out.lap),
      .out_parity      (cell_fields.parity),
      .out_trial       (cell_fields.trial),
      .out_stop_degree (cell_fields.stop_degree),
      .out_deg_r       (cell_fields.deg_r),
      .out_deg_q       (cell_fields.deg_q),
      .out_done        (cell_fields.done),
      .out_rem_r       (cell_out.rem_r),
      .out_rem_q       (cell_out.rem_q),
      .out_loc_l       (cell_out.loc_l),
      .out_loc_u       (cell_out.loc_u),
      .active          (cell_active)
    );

    assign stream[i + 1] = cell_out;
    assign stream_fields[i + 1] = cell_fields;
  end

  assign last_out = stream[RING_CELLS];
  assign last_fields = stream_fields[RING_CELLS];

  // closure delay and exit
  logic closure_clk;
  logic closure_active;

  always_comb begin
    closure_active = exit_valid[0];
    for (int i = 0; i < CLOSURE_LENGTH; i++) begin
      closure_active = closure_active || closure[i].valid;
    end
  end

  rsd_clock_gate u_closure_gate (
    .clk         (clk),
    .enable      (closure_rst || last_out.valid || closure_active),
    .test_enable (scan_en),
    .gated_clk   (closure_clk)
  );

  // count the lap and drop the trial after its last one
  always_ff @(posedge closure_clk) begin
    if (closure_rst) begin
      for (int i = 0; i < CLOSURE_LENGTH; i++) begin
        closure[i].valid <= 1'b0;
      end
    end else begin
      closure[0].valid <= last_out.valid && last_out.lap != LAST_LAP;
      for (int i = 1; i < CLOSURE_LENGTH; i++) begin
        closure[i].valid <= closure[i - 1].valid;
      end
    end
  end

  always_ff @(posedge closure_clk) begin
    closure[0].head <= last_out.head;
    closure[0].lap <= last_out.lap + 2'd1;
    closure[0].rem_r <= last_out.rem_r;
    closure[0].rem_q <= last_out.rem_q;
    closure[0].loc_l <= last_out.loc_l;
    closure[0].loc_u <= last_out.loc_u;
    for (int i = 1; i < CLOSURE_LENGTH; i++) begin
      closure[i].head <= closure[i - 1].head;
      closure[i].lap <= closure[i - 1].lap;
      closure[i].rem_r <= closure[i - 1].rem_r;
      closure[i].rem_q <= closure[i - 1].rem_q;
      closure[i].loc_l <= closure[i - 1].loc_l;
      closure[i].loc_u <= closure[i - 1].loc_u;
    end
  end

  // A single register carries the head fields across the closure, which is
  // shorter than a trial and so never holds two heads.
  always_ff @(posedge closure_clk) begin
    if (last_out.valid && last_out.head) begin
      closure_fields <= last_fields;
    end
  end

  assign closure_out = closure[CLOSURE_LENGTH - 1];

  // Register the exit flags in three copies
  // The head of a trial injected in cycle c is at the exit in cycle
  // c + 34 * LAPS + 2 * RING_CELLS - 31 (121, 93 and 69 cycles for 8, 11 and 16 cells).
  // Copy 0 serves the single uses, and copies 1 and 2 each steer half of the 29 slot bits
  // of the Chien-Forney write vectors. One flop for all of them drove over 24 loads.
  for (genvar c = 0; c < 3; c++) begin : g_exit
    (* keep *) logic valid;
    (* keep *) logic head;

    (* keep *)
    always_ff @(posedge closure_clk) begin
      if (closure_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= last_out.valid && last_out.lap == LAST_LAP;
      end
      head <= last_out.head;
    end

    assign exit_valid[c] = valid;
    assign exit_head[c] = head;
  end

  always_ff @(posedge closure_clk) begin
    exit_rem_r <= last_out.rem_r;
    exit_rem_q <= last_out.rem_q;
    exit_loc_l <= last_out.loc_l;
    exit_loc_u <= last_out.loc_u;
    exit_parity <= last_fields.parity;
    exit_trial <= last_fields.trial;
    exit_stop_degree <= last_fields.stop_degree;
    exit_deg_r <= last_fields.deg_r;
    exit_deg_q <= last_fields.deg_q;
    exit_done <= last_fields.done;
  end

  // schedule checks
  logic [5:0] entry_age;

  // measure the loop from each head entering cell 0
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      entry_age <= '1;
    end else if (stream[0].valid && stream[0].head) begin
      entry_age <= 6'd1;
    end else if (entry_age != '1) begin
      entry_age <= entry_age + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst) begin
      assert (!(injecting && closure_out.valid))
        else $error("injection meets a valid slot from the closure");
      assert (!(inject_start && inject_cycle != 6'd0))
        else $error("inject_start while the injector is busy");
      assert (!(closure_out.valid && closure_out.head) || entry_age == 6'(TRIAL_SLOTS))
        else $error("ring loop is %0d cycles, not %0d", entry_age, TRIAL_SLOTS);
    end
  end

endmodule
