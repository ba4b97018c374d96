// Chien search and Forney values

module rsd_chien_forney
  import rsd_gf_pkg::*;
#(
  parameter int RING_CELLS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [2:0]  exit_valid,
  input  logic [2:0]  exit_head,
  input  logic [7:0]  exit_rem_r,
  input  logic [7:0]  exit_rem_q,
  input  logic [7:0]  exit_loc_l,
  input  logic [7:0]  exit_loc_u,
  input  logic        exit_parity,
  input  logic [1:0]  exit_trial,
  input  logic [4:0]  exit_stop_degree,
  input  logic [5:0]  exit_deg_r,
  input  logic [5:0]  exit_deg_q,
  input  logic        exit_done,

  output logic        corr_write,
  output logic [7:0]  corr_address,
  output logic [15:0] corr_data,

  output logic        result_valid,
  output logic [1:0]  result_trial,
  output logic        result_success,
  output logic [4:0]  result_degree
);

  localparam int SLOTS = 34;
  localparam int LAPS = (PARITY_SYMBOLS + RING_CELLS - 1) / RING_CELLS;
  localparam int TRIAL_SPACING = SLOTS * LAPS;
  localparam int SIGMA_TERMS = 29;
  localparam int OMEGA_TERMS = 28;
  localparam int LAST_GROUP = 63;
  localparam int WRITE_LIMIT = 28;
  localparam int MAX_STALLS = WRITE_LIMIT - WRITE_LIMIT / 4;

  // A search has left the pipeline at most 117 cycles after its head. The capture ends d + 1 cycles
  // after the head (d at most 27), the last group leaves 68 cycles later, and 28 writes add 21 stall
  // cycles. Trials that follow closer than that, at 11 and 16 cells, get a capture set of their own.
  localparam int SEARCH_SPAN = (SIGMA_TERMS - 1) + 68 + MAX_STALLS;
  localparam bit CAPTURE_SET = TRIAL_SPACING < SEARCH_SPAN;

  // size the copies of the coefficient selects
  localparam int COPY_TERMS = 3;
  localparam int LOAD_TERMS = 2;
  localparam int SIGMA_LOADS = (SIGMA_TERMS + LOAD_TERMS - 1) / LOAD_TERMS;
  localparam int OMEGA_LOADS = (OMEGA_TERMS + LOAD_TERMS - 1) / LOAD_TERMS;
  localparam int LOAD_COPIES = SIGMA_LOADS + OMEGA_LOADS + 1;
  localparam int SIGMA_COPIES = (SIGMA_TERMS + COPY_TERMS - 1) / COPY_TERMS;
  localparam int OMEGA_COPIES = (OMEGA_TERMS + COPY_TERMS - 1) / COPY_TERMS;
  localparam int STEP_COPIES = SIGMA_COPIES + OMEGA_COPIES;

  // share the symbol copies among the coefficients
  localparam int SYMBOL_COPIES = 2;
  localparam int SIGMA_PER_SYMBOL = (SIGMA_TERMS + SYMBOL_COPIES - 1) / SYMBOL_COPIES;
  localparam int OMEGA_PER_SYMBOL = (OMEGA_TERMS + SYMBOL_COPIES - 1) / SYMBOL_COPIES;

  // assign the advance copies to the sum, root and control registers
  localparam int SUM_ADVANCE = 0;
  localparam int ROOT_ADVANCE = 12;
  localparam int CONTROL_ADVANCE = 20;
  localparam int ADVANCE_COPIES = 22;

  // split the inverse table by output bit
  localparam int INVERSE_SLICES = 8;
  localparam int SLICE_BITS = 8 / INVERSE_SLICES;

  typedef logic [3:0][SIGMA_TERMS-1:0][7:0] sigma_powers_t;
  typedef logic [3:0][OMEGA_TERMS-1:0][7:0] omega_powers_t;

  // tabulate beta^((j + 1) k) for locator term k at position j
  function automatic sigma_powers_t sigma_powers();
    sigma_powers_t powers;
    logic [7:0] ratio;
    for (int j = 0; j < 4; j++) begin
      ratio = gf_beta_pow(j + 1);
      powers[j][0] = 8'h01;
      for (int k = 1; k < SIGMA_TERMS; k++) begin
        powers[j][k] = gf_mul(powers[j][k - 1], ratio);
      end
    end
    return powers;
  endfunction

  // tabulate beta^((j + 1) (k + 112)), which folds X^-112 into the evaluator terms
  function automatic omega_powers_t omega_powers();
    omega_powers_t powers;
    logic [7:0] ratio;
    for (int j = 0; j < 4; j++) begin
      ratio = gf_beta_pow(j + 1);
      powers[j][0] = gf_beta_pow((j + 1) * FIRST_ROOT);
      for (int k = 1; k < OMEGA_TERMS; k++) begin
        powers[j][k] = gf_mul(powers[j][k - 1], ratio);
      end
    end
    return powers;
  endfunction

  localparam sigma_powers_t SIGMA_POWER = sigma_powers();
  localparam omega_powers_t OMEGA_POWER = omega_powers();

  function automatic logic [4:0] highest_set(input logic [SIGMA_TERMS-1:0] bits);
    logic [4:0] index;
    index = '0;
    for (int k = 0; k < SIGMA_TERMS; k++) begin
      if (bits[k]) index = 5'(k);
    end
    return index;
  endfunction

  function automatic logic several(input logic [3:0] bits);
    return (bits & (bits - 4'd1)) != 4'd0;
  endfunction

  // register the local reset and gate the clock
  (* keep *) logic unit_rst;
  logic gated_clk;
  logic unit_enable;
  logic unit_busy;

  always_ff @(posedge clk) begin
    unit_rst <= rst;
  end

  rsd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // choose the pair on the head slot
  logic        choose_r_held;
  logic        choose_r;
  logic [5:0]  head_degree;
  logic [SIGMA_TERMS-1:0] head_select;
  logic [SIGMA_TERMS-1:0] head_clear;

  always_comb begin
    choose_r = exit_head[0] ? (exit_deg_r < {1'b0, exit_stop_degree}) : choose_r_held;
    head_degree = choose_r ? exit_deg_r : exit_deg_q;
    for (int k = 0; k < SIGMA_TERMS; k++) begin
      head_select[k] = {1'b0, head_degree} + 7'd1 == 7'(k);
      head_clear[k] = {1'b0, head_degree} + 7'd1 < 7'(k);
    end
  end

  // register the slot stream
  logic        in_valid;
  logic        in_head;
  logic [SIGMA_TERMS-1:0] write_select;
  logic [SIGMA_TERMS-1:0] write_clear;
  logic [1:0]  in_trial;
  logic        in_parity;
  logic [4:0]  in_stop;
  logic        capture_done;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      in_valid <= 1'b0;
      in_head <= 1'b0;
    end else begin
      in_valid <= exit_valid[0];
      in_head <= exit_valid[0] && exit_head[0];
    end
  end

  // steer each half of the slot bits from its own copy of the exit flags
  logic [SIGMA_TERMS-1:0] slot_valid;
  logic [SIGMA_TERMS-1:0] slot_head;

  always_comb begin
    for (int k = 0; k < SIGMA_TERMS; k++) begin
      slot_valid[k] = exit_valid[k < SIGMA_TERMS / 2 ? 1 : 2];
      slot_head[k] = exit_head[k < SIGMA_TERMS / 2 ? 1 : 2];
    end
  end

  always_ff @(posedge gated_clk) begin
    choose_r_held <= choose_r;
    for (int k = 0; k < SIGMA_TERMS; k++) begin
      if (!slot_valid[k]) begin
        write_select[k] <= 1'b0;
      end else if (slot_head[k]) begin
        write_select[k] <= head_select[k];
      end else begin
        write_select[k] <= k + 1 < SIGMA_TERMS ? write_select[k + 1] : 1'b0;
      end
      write_clear[k] <= slot_valid[k] && slot_head[k] && head_clear[k];
    end
    if (exit_valid[0] && exit_head[0]) begin
      in_trial <= exit_trial;
      in_parity <= exit_parity;
      in_stop <= exit_stop_degree;
    end
  end

  for (genvar c = 0; c < SYMBOL_COPIES; c++) begin : rem_copy
    (* keep *) logic [7:0] symbol;
    always_ff @(posedge gated_clk) begin
      symbol <= choose_r ? exit_rem_r : exit_rem_q;
    end
  end

  for (genvar c = 0; c < SYMBOL_COPIES; c++) begin : loc_copy
    (* keep *) logic [7:0] symbol;
    always_ff @(posedge gated_clk) begin
      symbol <= choose_r ? exit_loc_l : exit_loc_u;
    end
  end

  // The capture ends with sigma_0 in slot 32 - d, so the search can start before slot 0 has passed.
  assign capture_done = in_valid && write_select[0];

  // track the group in the coefficient registers
  logic        search_valid;
  logic        search_valid_next;
  (* keep *) logic search_step;
  logic        search_start;
  logic        start_context;
  logic [5:0]  search_group;
  logic        search_last;
  (* keep *) logic advance;
  logic        advance_next;

  logic [7:0]  sigma_coefficient [SIGMA_TERMS];
  logic [7:0]  omega_coefficient [OMEGA_TERMS];
  logic [7:0]  sigma_stepped [SIGMA_TERMS];
  logic [7:0]  omega_stepped [OMEGA_TERMS];

  logic [1:0]  start_trial;
  logic        start_parity;
  logic [4:0]  start_stop;

  assign search_last = search_group == 6'(LAST_GROUP);
  assign search_valid_next = search_start || (search_valid && !(search_step && search_last));

  // step term k by beta^4k
  always_comb begin
    for (int k = 0; k < SIGMA_TERMS; k++) begin
      sigma_stepped[k] = gf_mul(sigma_coefficient[k], SIGMA_POWER[3][k]);
    end
    for (int k = 0; k < OMEGA_TERMS; k++) begin
      omega_stepped[k] = gf_mul(omega_coefficient[k], OMEGA_POWER[3][k]);
    end
  end

  for (genvar g = 0; g < STEP_COPIES; g++) begin : step_copy
    (* keep *) logic enable;
    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        enable <= 1'b0;
      end else begin
        enable <= search_valid_next && advance_next;
      end
    end
  end

  if (CAPTURE_SET) begin : held
    // hold a captured trial until the coefficient registers are free
    logic        capture_full;
    logic        capture_full_next;
    (* keep *) logic load;
    logic        load_next;
    logic [7:0]  sigma_capture [SIGMA_TERMS];
    logic [7:0]  omega_capture [OMEGA_TERMS];
    logic [1:0]  capture_trial;
    logic        capture_parity;
    logic [4:0]  capture_stop;

    assign capture_full_next = capture_done || (capture_full && !load);
    assign load_next = capture_full_next && !search_valid_next;

    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        capture_full <= 1'b0;
        load <= 1'b0;
      end else begin
        capture_full <= capture_full_next;
        load <= load_next;
      end
    end

    for (genvar g = 0; g < LOAD_COPIES; g++) begin : load_copy
      (* keep *) logic enable;
      always_ff @(posedge gated_clk) begin
        if (unit_rst) begin
          enable <= 1'b0;
        end else begin
          enable <= load_next;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (capture_done) begin
        capture_trial <= in_trial;
        capture_parity <= in_parity;
        capture_stop <= in_stop;
      end
    end

    for (genvar k = 0; k < SIGMA_TERMS; k++) begin : sigma_term
      always_ff @(posedge gated_clk) begin
        if (write_select[k]) begin
          sigma_capture[k] <= loc_copy[k / SIGMA_PER_SYMBOL].symbol;
        end else if (write_clear[k]) begin
          sigma_capture[k] <= '0;
        end
        if (load_copy[k / LOAD_TERMS].enable) begin
          sigma_coefficient[k] <= sigma_capture[k];
        end else if (step_copy[k / COPY_TERMS].enable) begin
          sigma_coefficient[k] <= sigma_stepped[k];
        end
      end
    end

    for (genvar k = 0; k < OMEGA_TERMS; k++) begin : omega_term
      always_ff @(posedge gated_clk) begin
        if (write_select[k + 1]) begin
          omega_capture[k] <= rem_copy[k / OMEGA_PER_SYMBOL].symbol;
        end else if (write_clear[k + 1]) begin
          omega_capture[k] <= '0;
        end
        if (load_copy[SIGMA_LOADS + k / LOAD_TERMS].enable) begin
          omega_coefficient[k] <= omega_capture[k];
        end else if (step_copy[SIGMA_COPIES + k / COPY_TERMS].enable) begin
          omega_coefficient[k] <= omega_stepped[k];
        end
      end
    end

    assign search_start = load;
    assign start_context = load_copy[LOAD_COPIES - 1].enable;
    assign start_trial = capture_trial;
    assign start_parity = capture_parity;
    assign start_stop = capture_stop;
  end else begin : direct
    // capture straight into the idle coefficient registers
    for (genvar k = 0; k < SIGMA_TERMS; k++) begin : sigma_term
      always_ff @(posedge gated_clk) begin
        if (write_select[k]) begin
          sigma_coefficient[k] <= loc_copy[k / SIGMA_PER_SYMBOL].symbol;
        end else if (write_clear[k]) begin
          sigma_coefficient[k] <= '0;
        end else if (step_copy[k / COPY_TERMS].enable) begin
          sigma_coefficient[k] <= sigma_stepped[k];
        end
      end
    end

    for (genvar k = 0; k < OMEGA_TERMS; k++) begin : omega_term
      always_ff @(posedge gated_clk) begin
        if (write_select[k + 1]) begin
          omega_coefficient[k] <= rem_copy[k / OMEGA_PER_SYMBOL].symbol;
        end else if (write_clear[k + 1]) begin
          omega_coefficient[k] <= '0;
        end else if (step_copy[SIGMA_COPIES + k / COPY_TERMS].enable) begin
          omega_coefficient[k] <= omega_stepped[k];
        end
      end
    end

    assign search_start = capture_done;
    assign start_context = capture_done;
    assign start_trial = in_trial;
    assign start_parity = in_parity;
    assign start_stop = in_stop;
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      search_valid <= 1'b0;
      search_step <= 1'b0;
    end else begin
      search_valid <= search_valid_next;
      search_step <= search_valid_next && advance_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (search_start) begin
      search_group <= '0;
    end else if (search_step) begin
      search_group <= search_group + 6'd1;
    end
  end

  // Stepping scales each term by a nonzero constant, so every group gives the same degrees.
  logic [1:0]  search_trial;
  logic        search_parity;
  logic [4:0]  search_stop;
  logic [4:0]  sigma_degree;
  logic        sigma_zero;
  logic [4:0]  omega_degree;
  logic        omega_zero;
  logic [SIGMA_TERMS-1:0] sigma_nonzero;
  logic [SIGMA_TERMS-1:0] omega_nonzero;

  always_comb begin
    omega_nonzero = '0;
    for (int k = 0; k < SIGMA_TERMS; k++) begin
      sigma_nonzero[k] = sigma_coefficient[k] != 8'h00;
    end
    for (int k = 0; k < OMEGA_TERMS; k++) begin
      omega_nonzero[k] = omega_coefficient[k] != 8'h00;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_context) begin
      search_trial <= start_trial;
      search_parity <= start_parity;
      search_stop <= start_stop;
    end
    sigma_degree <= highest_set(sigma_nonzero);
    sigma_zero <= sigma_nonzero == '0;
    omega_degree <= highest_set(omega_nonzero);
    omega_zero <= omega_nonzero == '0;
  end

  // copy the advance flag
  logic [ADVANCE_COPIES-1:0] advance_copy;

  for (genvar g = 0; g < ADVANCE_COPIES; g++) begin : advance_clone
    (* keep *) logic enable;
    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        enable <= 1'b1;
      end else begin
        enable <= advance_next;
      end
    end
    assign advance_copy[g] = enable;
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  // evaluate four positions per group
  logic [7:0]  even_sum [4];
  logic [7:0]  odd_sum [4];
  logic [7:0]  numerator_sum [4];

  always_comb begin
    logic [7:0] term;
    for (int j = 0; j < 4; j++) begin
      even_sum[j] = '0;
      odd_sum[j] = '0;
      numerator_sum[j] = '0;
      for (int k = 0; k < SIGMA_TERMS; k++) begin
        term = (j == 3) ? sigma_stepped[k] : gf_mul(sigma_coefficient[k], SIGMA_POWER[j][k]);
        if (k % 2 == 0) begin
          even_sum[j] = even_sum[j] ^ term;
        end else begin
          odd_sum[j] = odd_sum[j] ^ term;
        end
      end
      for (int k = 0; k < OMEGA_TERMS; k++) begin
        term = (j == 3) ? omega_stepped[k] : gf_mul(omega_coefficient[k], OMEGA_POWER[j][k]);
        numerator_sum[j] = numerator_sum[j] ^ term;
      end
    end
  end

  // register the sums
  logic        sum_valid;
  logic [5:0]  sum_group;
  logic [7:0]  sum_even [4];
  logic [7:0]  sum_odd [4];
  logic [7:0]  sum_numerator [4];
  logic        sum_first;
  logic [3:0]  sum_root;

  for (genvar j = 0; j < 4; j++) begin : sum_position
    always_ff @(posedge gated_clk) begin
      if (advance_copy[SUM_ADVANCE + 3 * j]) begin
        sum_even[j] <= even_sum[j];
      end
      if (advance_copy[SUM_ADVANCE + 3 * j + 1]) begin
        sum_odd[j] <= odd_sum[j];
      end
      if (advance_copy[SUM_ADVANCE + 3 * j + 2]) begin
        sum_numerator[j] <= numerator_sum[j];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      sum_valid <= 1'b0;
    end else if (advance_copy[CONTROL_ADVANCE]) begin
      sum_valid <= search_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance_copy[CONTROL_ADVANCE]) begin
      sum_group <= search_group;
    end
  end

  // flag the roots, leaving out position -1
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_root[j] = sum_valid && sum_even[j] == sum_odd[j];
    end
    if (sum_group == 6'(LAST_GROUP)) begin
      sum_root[3] = 1'b0;
    end
  end

  assign sum_first = sum_valid && sum_group == 6'd0;

  // register the root flags
  logic        root_valid;
  logic [5:0]  root_group;
  logic [3:0]  root_flag;
  logic [7:0]  root_odd [4];
  logic [7:0]  root_numerator [4];

  for (genvar j = 0; j < 4; j++) begin : root_position
    always_ff @(posedge gated_clk) begin
      if (advance_copy[ROOT_ADVANCE + 2 * j]) begin
        root_flag[j] <= sum_root[j];
        root_odd[j] <= sum_odd[j];
      end
      if (advance_copy[ROOT_ADVANCE + 2 * j + 1]) begin
        root_numerator[j] <= sum_numerator[j];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      root_valid <= 1'b0;
    end else if (advance_copy[CONTROL_ADVANCE + 1]) begin
      root_valid <= sum_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance_copy[CONTROL_ADVANCE + 1]) begin
      root_group <= sum_group;
    end
  end

  // take the context along with group 0
  logic [1:0]  root_trial;
  logic        root_parity;
  logic [4:0]  root_stop;
  logic [4:0]  root_sigma_degree;
  logic        root_sigma_zero;
  logic [4:0]  root_omega_degree;
  logic        root_omega_zero;
  logic        root_first_load;

  assign root_first_load = advance_copy[CONTROL_ADVANCE + 1] && sum_first;

  always_ff @(posedge gated_clk) begin
    if (root_first_load) begin
      root_trial <= search_trial;
      root_parity <= search_parity;
      root_stop <= search_stop;
      root_sigma_degree <= sigma_degree;
      root_sigma_zero <= sigma_zero;
      root_omega_degree <= omega_degree;
      root_omega_zero <= omega_zero;
    end
  end

  // serialize the roots, highest position first
  // The advance flag for the next cycle is formed here, so that its copies come straight from flops.
  logic [3:0]  served;
  logic [3:0]  pending;
  logic [3:0]  top;
  logic [1:0]  top_index;
  logic [2:0]  pending_count;
  logic [4:0]  written;
  logic [4:0]  written_after;
  logic [4:0]  written_next;
  logic [7:0]  root_count;
  logic [7:0]  root_count_after;
  logic        budget_full;
  logic        budget_last;
  logic        writing;
  logic [2:0]  increment;
  logic [3:0]  pending_next;
  logic        root_last;

  always_comb begin
    pending = root_flag & ~served & {4{root_valid}};
    top_index = pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;
    top = pending & (~pending + 4'd1);
    pending_count = 3'(pending[0]) + 3'(pending[1]) + 3'(pending[2]) + 3'(pending[3]);
    budget_full = written == 5'(WRITE_LIMIT);
    budget_last = written == 5'(WRITE_LIMIT - 1);
    writing = pending != 4'd0 && !budget_full;
    increment = (budget_full || budget_last) ? pending_count : {2'b00, pending != 4'd0};
    written_after = written + 5'(writing);
    root_count_after = root_count + 8'(increment);
    written_next = root_first_load ? 5'd0 : written_after;
    pending_next = advance ? sum_root : (pending & ~top);
    advance_next = !several(pending_next) || written_next >= 5'(WRITE_LIMIT - 1);
    root_last = root_valid && root_group == 6'(LAST_GROUP);
  end

  always_ff @(posedge gated_clk) begin
    served <= advance_copy[CONTROL_ADVANCE + 1] ? 4'd0 : (served | top);
    written <= written_next;
    root_count <= root_first_load ? 8'd0 : root_count_after;
  end

  // divide by sigma_odd
  logic        serial_valid;
  logic [7:0]  serial_position;
  logic [7:0]  serial_numerator;
  logic [7:0]  serial_address;
  logic        inverse_valid;
  logic [7:0]  inverse_position;
  logic [7:0]  inverse_numerator;
  logic [7:0]  inverse_value;
  logic [7:0]  inverse_table_out;
  logic [7:0]  inverse_address;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      serial_valid <= 1'b0;
      inverse_valid <= 1'b0;
      corr_write <= 1'b0;
    end else begin
      serial_valid <= writing;
      inverse_valid <= serial_valid;
      corr_write <= inverse_valid;
    end
  end

  // Split each table slice by the top bit of the denominator
  // Every half has its own register copy, because one copy of a whole slice reached
  // 25 loads on a single bit after placement.
  for (genvar c = 0; c < INVERSE_SLICES; c++) begin : denominator_copy
    (* keep *) logic [6:0] lower;
    (* keep *) logic [6:0] upper;
    (* keep *) logic       high;
    logic [SLICE_BITS-1:0] lower_inverse;
    logic [SLICE_BITS-1:0] upper_inverse;

    always_ff @(posedge gated_clk) begin
      lower <= root_odd[top_index][6:0];
      upper <= root_odd[top_index][6:0];
      high <= root_odd[top_index][7];
    end

    rsd_gf_inverse #(
      .FIRST_BIT(c * SLICE_BITS),
      .BITS     (SLICE_BITS)
    ) u_lower_inverse (
      .value  ({1'b0, lower}),
      .inverse(lower_inverse)
    );

    rsd_gf_inverse #(
      .FIRST_BIT(c * SLICE_BITS),
      .BITS     (SLICE_BITS)
    ) u_upper_inverse (
      .value  ({1'b1, upper}),
      .inverse(upper_inverse)
    );

    assign inverse_table_out[c * SLICE_BITS +: SLICE_BITS] = high ? upper_inverse : lower_inverse;
  end

  always_ff @(posedge gated_clk) begin
    serial_position <= {~root_group, 2'b10} - 8'(top_index);
    serial_numerator <= root_numerator[top_index];
    serial_address <= {root_parity, root_trial, written};

    inverse_position <= serial_position;
    inverse_numerator <= serial_numerator;
    inverse_value <= inverse_table_out;
    inverse_address <= serial_address;

    corr_address <= inverse_address;
    corr_data <= {inverse_position, gf_mul(inverse_numerator, inverse_value)};
  end

  // decide the trial with its last write
  logic        decide_valid;
  logic [7:0]  decide_count;
  logic [1:0]  decide_trial;
  logic [4:0]  decide_stop;
  logic [4:0]  decide_sigma_degree;
  logic        decide_sigma_zero;
  logic [4:0]  decide_omega_degree;
  logic        decide_omega_zero;
  logic        verdict_valid;
  logic [1:0]  verdict_trial;
  logic        verdict_success;
  logic [4:0]  verdict_degree;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      decide_valid <= 1'b0;
      verdict_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      decide_valid <= advance && root_last;
      verdict_valid <= decide_valid;
      result_valid <= verdict_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    decide_count <= root_count_after;
    decide_trial <= root_trial;
    decide_stop <= root_stop;
    decide_sigma_degree <= root_sigma_degree;
    decide_sigma_zero <= root_sigma_zero;
    decide_omega_degree <= root_omega_degree;
    decide_omega_zero <= root_omega_zero;

    verdict_trial <= decide_trial;
    verdict_degree <= decide_sigma_zero ? 5'd0 : decide_sigma_degree;
    verdict_success <= !decide_sigma_zero
                       && decide_count == {3'b000, decide_sigma_degree}
                       && decide_sigma_degree <= decide_stop
                       && (decide_omega_zero || decide_omega_degree < decide_sigma_degree);

    result_trial <= verdict_trial;
    result_success <= verdict_success;
    result_degree <= verdict_degree;
  end

  // enable the clock while busy
  logic capture_waiting;

  if (CAPTURE_SET) begin : waiting_held
    assign capture_waiting = held.capture_full;
  end else begin : waiting_direct
    assign capture_waiting = 1'b0;
  end

  assign unit_busy = in_valid || capture_waiting || search_valid || sum_valid || root_valid || serial_valid
                     || inverse_valid || corr_write || decide_valid || verdict_valid || result_valid;
  assign unit_enable = unit_rst || exit_valid[0] || unit_busy;

  // check the schedule
  always_ff @(posedge clk) begin
    if (!rst && !unit_rst) begin
      if (exit_valid[0] && exit_head[0]) begin
        assert (exit_done)
          else $error("exit head without done");
        assert (exit_stop_degree <= 5'd28 && head_degree < {1'b0, exit_stop_degree})
          else $error("exit head degree %0d not below stop degree %0d", head_degree, exit_stop_degree);
      end
      if (!CAPTURE_SET && exit_valid[0] && exit_head[0]) begin
        assert (!search_valid && !sum_valid && !root_valid)
          else $error("exit head while the search still runs");
      end
      if (CAPTURE_SET && in_head) begin
        assert (!capture_waiting || search_start)
          else $error("exit head while the capture set still waits");
      end
      if (root_valid) begin
        assert (advance == (!several(pending) || written >= 5'(WRITE_LIMIT - 1)))
          else $error("advance out of step with the serializer");
      end
      assert (written <= 5'(WRITE_LIMIT) || !root_valid)
        else $error("more than %0d correction writes", WRITE_LIMIT);
    end
  end

endmodule
