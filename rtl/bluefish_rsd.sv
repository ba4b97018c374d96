// Bluefish-RSD decoder top level

module bluefish_rsd #(
  parameter int RING_CELLS = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       s_axis_tvalid,
  output logic       s_axis_tready,
  input  logic [7:0] s_axis_tdata,
  input  logic [3:0] s_axis_tuser,
  input  logic       s_axis_tdest,
  input  logic       s_axis_tlast,

  output logic       m_axis_tvalid,
  output logic [7:0] m_axis_tdata,
  output logic       m_axis_tuser,
  output logic       m_axis_tdest,
  output logic       m_axis_tlast,

  input  logic       scan_en,
  input  logic       scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0] scan_out
);

  localparam int OUTPUT_LEAD = 8;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // reset
  logic rst;

  rsd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // input port
  logic       sym_valid;
  logic [2:0] sym_valid_copy;
  logic [7:0] sym_data;
  logic [3:0] sym_rel;
  logic [7:0] sym_index;
  logic       sym_first;
  logic       sym_last;
  logic [2:0] frame_number;
  logic [2:0] frame_trials;
  logic       frame_tlast_missing;
  logic       frame_spacing_flag;
  logic       answer_valid;
  logic [7:0] answer_beat0;
  logic [7:0] answer_beat1;
  logic       answer_pop;

  rsd_input u_input (
    .clk                 (clk),
    .rst                 (rst),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tlast        (s_axis_tlast),
    .sym_valid           (sym_valid),
    .sym_valid_copy      (sym_valid_copy),
    .sym_data            (sym_data),
    .sym_rel             (sym_rel),
    .sym_index           (sym_index),
    .sym_first           (sym_first),
    .sym_last            (sym_last),
    .frame_number        (frame_number),
    .frame_trials        (frame_trials),
    .frame_tlast_missing (frame_tlast_missing),
    .frame_spacing_flag  (frame_spacing_flag),
    .frame_abort         (),
    .answer_valid        (answer_valid),
    .answer_beat0        (answer_beat0),
    .answer_beat1        (answer_beat1),
    .answer_pop          (answer_pop)
  );

  // syndromes
  logic [255:0] syndrome;
  logic         syndrome_valid;

  rsd_syndrome u_syndrome (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .syndrome       (syndrome),
    .syndrome_valid (syndrome_valid)
  );

  // reliability sorter
  logic        list_write;
  logic [7:0]  list_write_address;
  logic [15:0] list_write_data;
  logic        list_done;

  rsd_sorter u_sorter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_valid_copy (sym_valid_copy[0]),
    .sym_rel        (sym_rel),
    .sym_index      (sym_index),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .frame_number   (frame_number),
    .list_write     (list_write),
    .list_address   (list_write_address),
    .list_data      (list_write_data),
    .list_done      (list_done)
  );

  // erasure locator and modified syndromes
  logic        decode_parity;
  logic [2:0]  decode_trials;
  logic        list_read;
  logic [7:0]  list_read_address;
  logic [15:0] list_rdata;
  logic        poly_write;
  logic [7:0]  poly_write_address;
  logic [63:0] poly_write_data;
  logic        poly_read_busy;
  logic [3:0]  trial_ready;

  rsd_erasure u_erasure (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .syndrome       (syndrome),
    .syndrome_valid (syndrome_valid),
    .frame_parity   (decode_parity),
    .frame_trials   (decode_trials),
    .list_done      (list_done),
    .list_read      (list_read),
    .list_address   (list_read_address),
    .list_rdata     (list_rdata),
    .poly_write     (poly_write),
    .poly_address   (poly_write_address),
    .poly_data      (poly_write_data),
    .poly_read_busy (poly_read_busy),
    .trial_ready    (trial_ready)
  );

  // modified Euclidean ring
  logic        inject_start;
  logic [1:0]  inject_trial;
  logic        inject_parity;
  logic        poly_read;
  logic [7:0]  poly_read_address;
  logic [63:0] poly_rdata;
  logic [2:0]  exit_valid;
  logic [2:0]  exit_head;
  logic        exit_parity;
  logic [1:0]  exit_trial;
  logic [4:0]  exit_stop_degree;
  logic [5:0]  exit_deg_r;
  logic [5:0]  exit_deg_q;
  logic        exit_done;
  logic [7:0]  exit_rem_r;
  logic [7:0]  exit_rem_q;
  logic [7:0]  exit_loc_l;
  logic [7:0]  exit_loc_u;

  rsd_me_ring #(
    .RING_CELLS (RING_CELLS)
  ) u_me_ring (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .inject_start     (inject_start),
    .inject_trial     (inject_trial),
    .inject_parity    (inject_parity),
    .poly_read        (poly_read),
    .poly_address     (poly_read_address),
    .poly_rdata       (poly_rdata),
    .poly_read_busy   (poly_read_busy),
    .exit_valid       (exit_valid),
    .exit_head        (exit_head),
    .exit_parity      (exit_parity),
    .exit_trial       (exit_trial),
    .exit_stop_degree (exit_stop_degree),
    .exit_deg_r       (exit_deg_r),
    .exit_deg_q       (exit_deg_q),
    .exit_done        (exit_done),
    .exit_rem_r       (exit_rem_r),
    .exit_rem_q       (exit_rem_q),
    .exit_loc_l       (exit_loc_l),
    .exit_loc_u       (exit_loc_u)
  );

  // Chien search and Forney values
  logic        corr_write;
  logic [7:0]  corr_write_address;
  logic [15:0] corr_write_data;
  logic        result_valid;
  logic [1:0]  result_trial;
  logic        result_success;
  logic [4:0]  result_degree;

  rsd_chien_forney #(
    .RING_CELLS (RING_CELLS)
  ) u_chien_forney (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .exit_valid       (exit_valid),
    .exit_head        (exit_head),
    .exit_parity      (exit_parity),
    .exit_trial       (exit_trial),
    .exit_stop_degree (exit_stop_degree),
    .exit_deg_r       (exit_deg_r),
    .exit_deg_q       (exit_deg_q),
    .exit_done        (exit_done),
    .exit_rem_r       (exit_rem_r),
    .exit_rem_q       (exit_rem_q),
    .exit_loc_l       (exit_loc_l),
    .exit_loc_u       (exit_loc_u),
    .corr_write       (corr_write),
    .corr_address     (corr_write_address),
    .corr_data        (corr_write_data),
    .result_valid     (result_valid),
    .result_trial     (result_trial),
    .result_success   (result_success),
    .result_degree    (result_degree)
  );

  // frame timeline
  logic       output_start;
  logic [2:0] output_start_copy;
  logic [2:0] output_frame_number;
  logic       output_corr_parity;
  logic [1:0] output_corr_trial;
  logic [4:0] output_corr_count;
  logic [7:0] output_status0;
  logic [7:0] output_status1;

  rsd_sequencer #(
    .RING_CELLS  (RING_CELLS),
    .OUTPUT_LEAD (OUTPUT_LEAD)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .sym_valid           (sym_valid),
    .sym_last            (sym_last),
    .frame_number        (frame_number),
    .frame_trials        (frame_trials),
    .frame_tlast_missing (frame_tlast_missing),
    .frame_spacing_flag  (frame_spacing_flag),
    .decode_parity       (decode_parity),
    .decode_trials       (decode_trials),
    .trial_ready         (trial_ready),
    .inject_start        (inject_start),
    .inject_trial        (inject_trial),
    .inject_parity       (inject_parity),
    .result_valid        (result_valid),
    .result_trial        (result_trial),
    .result_success      (result_success),
    .result_degree       (result_degree),
    .output_start        (output_start),
    .output_start_copy   (output_start_copy),
    .output_frame_number (output_frame_number),
    .output_corr_parity  (output_corr_parity),
    .output_corr_trial   (output_corr_trial),
    .output_corr_count   (output_corr_count),
    .output_status0      (output_status0),
    .output_status1      (output_status1)
  );

  // frame banks
  logic             frame_read;
  logic             frame_read_bank;
  logic [7:0]       frame_read_address;
  logic [31:0]      frame_read_data;
  logic [1:0]       bank_select;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [31:0]      bank_write_data;
  logic [1:0][31:0] bank_write_mask;
  logic [1:0][31:0] bank_read_data;

  rsd_frame_store u_frame_store (
    .clk             (clk),
    .rst             (rst),
    .sym_valid       (sym_valid),
    .sym_valid_copy  (sym_valid_copy[2:1]),
    .sym_data        (sym_data),
    .sym_index       (sym_index),
    .frame_number    (frame_number),
    .read            (frame_read),
    .read_bank       (frame_read_bank),
    .read_address    (frame_read_address),
    .read_data       (frame_read_data),
    .bank_select     (bank_select),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .bank_read_data  (bank_read_data)
  );

  rsd_sram_256x32 u_frame_ram0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask[0]),
    .read_data  (bank_read_data[0])
  );

  rsd_sram_256x32 u_frame_ram1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask[1]),
    .read_data  (bank_read_data[1])
  );

  // output port
  logic        corr_read;
  logic [7:0]  corr_read_address;
  logic [15:0] corr_rdata;

  rsd_output #(
    .OUTPUT_LEAD (OUTPUT_LEAD)
  ) u_output (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start              (output_start),
    .start_copy         (output_start_copy),
    .frame_number       (output_frame_number),
    .corr_parity        (output_corr_parity),
    .corr_trial         (output_corr_trial),
    .corr_count         (output_corr_count),
    .status0            (output_status0),
    .status1            (output_status1),
    .frame_read         (frame_read),
    .frame_read_bank    (frame_read_bank),
    .frame_read_address (frame_read_address),
    .frame_read_data    (frame_read_data),
    .corr_read          (corr_read),
    .corr_address       (corr_read_address),
    .corr_rdata         (corr_rdata),
    .answer_valid       (answer_valid),
    .answer_beat0       (answer_beat0),
    .answer_beat1       (answer_beat1),
    .answer_pop         (answer_pop),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tdest       (m_axis_tdest),
    .m_axis_tlast       (m_axis_tlast)
  );

  // sorted list memory, sorter writes and erasure reads
  rsd_sram_256x16 u_list_ram (
    .clk        (clk),
    .select     (list_write || list_read),
    .write      (list_write),
    .address    (list_write ? list_write_address : list_read_address),
    .write_data (list_write_data),
    .write_mask (16'hffff),
    .read_data  (list_rdata)
  );

  // polynomial memory, ring reads ahead of erasure writes
  // The erasure unit holds a write that meets a read and repeats it in the next cycle.
  logic poly_write_go;

  assign poly_write_go = poly_write && !poly_read;

  rsd_sram_256x64 u_poly_ram (
    .clk        (clk),
    .select     (poly_read || poly_write_go),
    .write      (poly_write_go),
    .address    (poly_read ? poly_read_address : poly_write_address),
    .write_data (poly_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (poly_rdata)
  );

  // correction memory, Chien-Forney writes and output reads
  rsd_sram_256x16 u_corr_ram (
    .clk        (clk),
    .select     (corr_write || corr_read),
    .write      (corr_write),
    .address    (corr_write ? corr_write_address : corr_read_address),
    .write_data (corr_write_data),
    .write_mask (16'hffff),
    .read_data  (corr_rdata)
  );

  // check that the schedules keep the single ports apart
  logic check_enable;

  always_ff @(posedge clk) begin
    check_enable <= !rst;
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(list_write && list_read))
        else $error("sorter write and erasure read meet on the list memory");
      assert (!(corr_write && corr_read))
        else $error("Chien-Forney write and output read meet on the correction memory");
    end
  end

endmodule
