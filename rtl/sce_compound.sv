// Compound banks and sequencing

module sce_compound #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  logic [4:0]             issue_group,
  input  logic [7:0]             issue_row,
  input  logic                   issue_restart,
  input  logic [LANES-1:0][15:0] blend_s7,
  output logic [8:0]             stage_valid,
  output logic [4:0]             group_s4,
  output logic [4:0]             group_s5,
  output logic [4:0]             group_s8,
  output logic [2:0]             band_row_s4,
  output logic [7:0]             row_s8,
  output logic                   restart_s3,
  output logic                   restart_s7,
  output logic [LANES-1:0][15:0] compound_s3,
  output logic                   busy
);

  localparam int PixelsPerWord = 16;

  // Carry the group control
  logic       valid_s0;
  logic       valid_s1;
  logic       valid_s2;
  logic       valid_s3;
  logic       valid_s4;
  logic       valid_s5;
  logic       valid_s6;
  logic       valid_s7;
  logic       valid_s8;
  logic       valid_s9;
  logic       valid_s10;
  logic [4:0] group_s0;
  logic [4:0] group_s1;
  logic [4:0] group_s2;
  logic [4:0] group_s3;
  logic [4:0] group_s6;
  logic [4:0] group_s7;
  logic [7:0] row_s0;
  logic [7:0] row_s1;
  logic [7:0] row_s2;
  logic [7:0] row_s3;
  logic [7:0] row_s4;
  logic [7:0] row_s5;
  logic [7:0] row_s6;
  logic [7:0] row_s7;
  logic       restart_s0;
  logic       restart_s1;
  logic       restart_s2;
  logic       restart_s4;
  logic       restart_s5;
  logic       restart_s6;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s0  <= 1'b0;
      valid_s1  <= 1'b0;
      valid_s2  <= 1'b0;
      valid_s3  <= 1'b0;
      valid_s4  <= 1'b0;
      valid_s5  <= 1'b0;
      valid_s6  <= 1'b0;
      valid_s7  <= 1'b0;
      valid_s8  <= 1'b0;
      valid_s9  <= 1'b0;
      valid_s10 <= 1'b0;
    end else begin
      valid_s0  <= issue_valid;
      valid_s1  <= valid_s0;
      valid_s2  <= valid_s1;
      valid_s3  <= valid_s2;
      valid_s4  <= valid_s3;
      valid_s5  <= valid_s4;
      valid_s6  <= valid_s5;
      valid_s7  <= valid_s6;
      valid_s8  <= valid_s7;
      valid_s9  <= valid_s8;
      valid_s10 <= valid_s9;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_s0   <= '0;
      group_s1   <= '0;
      group_s2   <= '0;
      group_s3   <= '0;
      group_s4   <= '0;
      group_s5   <= '0;
      group_s6   <= '0;
      group_s7   <= '0;
      group_s8   <= '0;
      row_s0     <= '0;
      row_s1     <= '0;
      row_s2     <= '0;
      row_s3     <= '0;
      row_s4     <= '0;
      row_s5     <= '0;
      row_s6     <= '0;
      row_s7     <= '0;
      row_s8     <= '0;
      restart_s0 <= 1'b0;
      restart_s1 <= 1'b0;
      restart_s2 <= 1'b0;
      restart_s3 <= 1'b0;
      restart_s4 <= 1'b0;
      restart_s5 <= 1'b0;
      restart_s6 <= 1'b0;
      restart_s7 <= 1'b0;
    end else begin
      if (issue_valid) begin
        group_s0   <= issue_group;
        row_s0     <= issue_row;
        restart_s0 <= issue_restart;
      end
      if (valid_s0) begin
        group_s1   <= group_s0;
        row_s1     <= row_s0;
        restart_s1 <= restart_s0;
      end
      if (valid_s1) begin
        group_s2   <= group_s1;
        row_s2     <= row_s1;
        restart_s2 <= restart_s1;
      end
      if (valid_s2) begin
        group_s3   <= group_s2;
        row_s3     <= row_s2;
        restart_s3 <= restart_s2;
      end
      if (valid_s3) begin
        group_s4   <= group_s3;
        row_s4     <= row_s3;
        restart_s4 <= restart_s3;
      end
      if (valid_s4) begin
        group_s5   <= group_s4;
        row_s5     <= row_s4;
        restart_s5 <= restart_s4;
      end
      if (valid_s5) begin
        group_s6   <= group_s5;
        row_s6     <= row_s5;
        restart_s6 <= restart_s5;
      end
      if (valid_s6) begin
        group_s7   <= group_s6;
        row_s7     <= row_s6;
        restart_s7 <= restart_s6;
      end
      if (valid_s7) begin
        group_s8   <= group_s7;
        row_s8     <= row_s7;
      end
    end
  end

  assign stage_valid = {valid_s8, valid_s7, valid_s6, valid_s5, valid_s4,
                        valid_s3, valid_s2, valid_s1, valid_s0};
  assign band_row_s4 = row_s4[2:0];

  // Write gather, first and second half
  logic [LANES-1:0][15:0] write_low_s8;
  logic [LANES-1:0][15:0] write_high_s9;

  always_ff @(posedge clk) begin
    if (valid_s7 && !group_s7[0]) begin
      write_low_s8 <= blend_s7;
    end
    if (valid_s7 && group_s7[0]) begin
      write_high_s9 <= blend_s7;
    end
  end

  // Bank access registers
  // Reads are loaded on the s1 edge of even groups and writes on the s9 edge
  // of odd groups. Sweep starts are an even number of cycles apart, so the two
  // never fall on the same edge and one set of registers serves both.
  logic        read_request;
  logic        write_request;
  logic [15:0]                  bank_enable_s10;
  (* keep *) logic [1:0][15:0]  bank_read_enable_s10;
  logic                         bank_read_s10;

  assign read_request  = valid_s0 && !group_s0[0] && !restart_s0;
  assign write_request = valid_s8 && group_s8[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable_s10      <= '0;
      bank_read_enable_s10 <= '0;
      bank_read_s10        <= 1'b0;
    end else if (write_request) begin
      bank_enable_s10      <= 16'(1) << row_s8[7:4];
      bank_read_enable_s10 <= '0;
      bank_read_s10        <= 1'b0;
    end else if (read_request) begin
      bank_enable_s10      <= 16'(1) << row_s0[7:4];
      bank_read_enable_s10 <= {2{16'(1) << row_s0[7:4]}};
      bank_read_s10        <= 1'b1;
    end else begin
      bank_enable_s10      <= '0;
      bank_read_enable_s10 <= '0;
      bank_read_s10        <= 1'b0;
    end
  end

  // Copy the write side for each bank pair
  // Every pair has its own write flag, address and write data, so that each
  // bit drives two macro pins and can be placed at its pair. The copies carry
  // keep, because synthesis would otherwise join equal registers.
  (* keep *) logic [7:0]        bank_write_s10;
  (* keep *) logic [7:0][7:0]   bank_address_s10;
  (* keep *) logic [7:0][255:0] bank_write_data_s10;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write_s10 <= '0;
    end else begin
      bank_write_s10 <= {8{write_request}};
    end
  end

  // Gate each pair's write data and address
  // A pair's macros read its write data only in a write to that pair and its
  // address only in an access to that pair, so each group is clocked only
  // then, and throughout reset (specification, section Clock gating). The
  // gates are instantiated because synthesis infers none on kept registers.
  logic [7:0] pair_write;
  logic [7:0] pair_read;
  logic [7:0] address_clk;
  logic [7:0] write_data_clk;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_write[pair] = write_request && row_s8[7:5] == 3'(pair);
      pair_read[pair]  = read_request && !write_request && row_s0[7:5] == 3'(pair);
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair_gate
    sce_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (reset | pair_write[pair] | pair_read[pair]),
      .test_enable (scan_en),
      .gated_clk   (address_clk[pair])
    );

    sce_clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (reset | pair_write[pair]),
      .test_enable (scan_en),
      .gated_clk   (write_data_clk[pair])
    );

    always_ff @(posedge address_clk[pair]) begin
      bank_address_s10[pair] <= write_request ? {row_s8[3:0], group_s8[4:1]}
                                              : {row_s0[3:0], group_s0[4:1]};
    end

    always_ff @(posedge write_data_clk[pair]) begin
      bank_write_data_s10[pair] <= {write_high_s9, write_low_s8};
    end
  end

  // Place the banks
  logic [15:0][255:0] bank_read_data;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    sce_sram_bank u_bank (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .enable     (bank_enable_s10[bank]),
      .write      (bank_write_s10[bank / 2]),
      .address    (bank_address_s10[bank / 2]),
      .write_data (bank_write_data_s10[bank / 2]),
      .read_data  (bank_read_data[bank])
    );
  end

  // Delay the bank select to the read data
  // The select is held once for each byte of the word. Synthesis ties a
  // select to two pins of every mux gate, so a byte is 16 pins and a pixel
  // would be 32, over the limit of 24. Each half of the word has its own read
  // enable to feed its 16 slices. The C register enable has a flag of its own,
  // so neither waits for a wide OR.
  localparam int SliceBits = 8;
  localparam int Slices = 256 / SliceBits;

  (* keep *) logic [Slices-1:0][15:0] read_select_s2;
  logic                              read_valid_s2;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select_s2 <= '0;
      read_valid_s2  <= 1'b0;
    end else begin
      read_select_s2 <= {{Slices/2{bank_read_enable_s10[1]}}, {Slices/2{bank_read_enable_s10[0]}}};
      read_valid_s2  <= bank_read_s10;
    end
  end

  // Read mux, first stage per bank pair
  logic [7:0][255:0] pair_read_data;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    for (genvar slice = 0; slice < Slices; slice++) begin : g_slice
      assign pair_read_data[pair][SliceBits*slice +: SliceBits] =
          (bank_read_data[2*pair][SliceBits*slice +: SliceBits]   & {SliceBits{read_select_s2[slice][2*pair]}})
        | (bank_read_data[2*pair+1][SliceBits*slice +: SliceBits] & {SliceBits{read_select_s2[slice][2*pair+1]}});
    end
  end

  // Read mux along the spine
  logic [PixelsPerWord-1:0][15:0] spine_read_data;

  always_comb begin
    spine_read_data = '0;
    for (int pair = 0; pair < 8; pair++) begin
      spine_read_data = spine_read_data | pair_read_data[pair];
    end
  end

  // Load the C register of each lane, stage s3
  // Even groups take the low half of the word as it arrives, and odd groups
  // the high half held from the cycle before. A restart group reads no bank
  // and gets C = 0 here, so the lanes need no mux of their own.
  // The high half is selected by a flag of its own in each lane, loaded with
  // the next value of !read_valid_s2 && !restart_s2, so that neither of
  // those drives all 128 gates.
  logic [LANES-1:0][15:0]      compound_high_s3;
  (* keep *) logic [LANES-1:0] high_select_s2;

  always_ff @(posedge clk) begin
    if (reset) begin
      high_select_s2 <= '1;
    end else begin
      high_select_s2 <= {LANES{!bank_read_s10 && !(valid_s1 ? restart_s1 : restart_s2)}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_s2) begin
      compound_high_s3 <= spine_read_data[PixelsPerWord-1:LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        compound_s3[lane] <= spine_read_data[lane]
                           | (compound_high_s3[lane] & {16{high_select_s2[lane]}});
      end
    end
  end

  assign busy = valid_s0 | valid_s1 | valid_s2 | valid_s3 | valid_s4 | valid_s5
              | valid_s6 | valid_s7 | valid_s8 | valid_s9 | valid_s10;

endmodule
