// Frame bank access

module rsd_frame_store (
  input  logic             clk,
  input  logic             rst,

  // received symbols
  input  logic             sym_valid,
  input  logic [1:0]       sym_valid_copy,
  input  logic [7:0]       sym_data,
  input  logic [7:0]       sym_index,
  input  logic [2:0]       frame_number,

  // output reads
  input  logic             read,
  input  logic             read_bank,
  input  logic [7:0]       read_address,
  output logic [31:0]      read_data,

  // frame banks
  output logic [1:0]       bank_select,
  output logic [1:0]       bank_write,
  output logic [1:0][7:0]  bank_address,
  output logic [31:0]      bank_write_data,
  output logic [1:0][31:0] bank_write_mask,
  input  logic [1:0][31:0] bank_read_data
);

  localparam int LANES = 4;

  (* keep *) logic unit_rst;

  always_ff @(posedge clk) begin
    unit_rst <= rst;
  end

  // hold the write until its bank is free
  logic       write_pending;
  logic       write_bank;
  logic [7:0] write_address;
  logic [7:0] write_symbol;
  logic       write_blocked;
  logic       write_go;

  assign write_blocked = read && read_bank == write_bank;
  assign write_go = write_pending && !write_blocked;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      write_pending <= 1'b0;
    end else if (sym_valid) begin
      write_pending <= 1'b1;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid_copy[0]) begin
      write_bank <= frame_number[0];
      write_address <= {frame_number[2:1], sym_index[7:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid_copy[1]) begin
      write_symbol <= sym_data;
    end
  end

  // drive both banks, a read first
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_select[bank] = (read && read_bank == 1'(bank)) || (write_go && write_bank == 1'(bank));
      bank_write[bank] = write_go && write_bank == 1'(bank);
      bank_address[bank] = (read && read_bank == 1'(bank)) ? read_address : write_address;
    end
  end

  assign bank_write_data = {4{write_symbol}};

  // Register the byte lane once per bank
  // Each bank then decodes its own write mask, so no mask net runs between the two banks.
  for (genvar bank = 0; bank < 2; bank++) begin : g_mask
    (* keep *) logic [1:0] lane;

    always_ff @(posedge clk) begin
      if (sym_valid_copy[1]) begin
        lane <= sym_index[1:0];
      end
    end

    assign bank_write_mask[bank] = 32'h0000_00ff << {lane, 3'b000};
  end

  // select the bank of the read two cycles back
  logic read_bank_delay;

  always_ff @(posedge clk) begin
    read_bank_delay <= read_bank;
  end

  // Register the second stage in four copies, one per byte lane
  for (genvar c = 0; c < LANES; c++) begin : g_lane
    (* keep *) logic bank;

    (* keep *)
    always_ff @(posedge clk) begin
      bank <= read_bank_delay;
    end

    assign read_data[8 * c +: 8] = bank_read_data[bank][8 * c +: 8];
  end

  // check that no write is lost
  always_ff @(posedge clk) begin
    if (!unit_rst) begin
      assert (!(sym_valid && write_pending && !write_go))
        else $error("frame store write overrun");
    end
  end

endmodule
