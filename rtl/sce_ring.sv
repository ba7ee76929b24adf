// Register ring target

module sce_ring (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_data,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_data,
  input  logic                 request,
  output logic                 acknowledge,
  input  logic [6:0]           error_flags,
  output logic [8:0][9:0]      held_weight,
  output logic [8:0][15:0]     held_offset,
  output logic [8:0][15:0]     held_slope,
  output logic [8:0][7:0]      held_low,
  output logic [8:0][7:0]      held_high,
  output logic [3:0]           held_angle_count,
  output logic [2:0]           held_filter_shift,
  output logic [15:0]          held_origin,
  output logic [15:0][11:0]    held_k_table,
  output logic                 held_valid,
  output logic [1:0]           held_events
);

  localparam logic [7:0] TargetId      = 8'h53;
  localparam logic [7:0] CommandWrite  = 8'h01;
  localparam logic [7:0] CommandRead   = 8'h02;
  localparam logic [7:0] AddressCount  = 8'h48;
  localparam logic [7:0] AddressShift  = 8'h49;
  localparam logic [7:0] AddressOrigin = 8'h4a;
  localparam logic [7:0] AddressEvents = 8'h4c;
  localparam logic [7:0] AddressTable  = 8'h50;
  localparam logic [7:0] AddressFlags  = 8'h70;
  localparam logic [7:0] AddressStatus = 8'h71;
  localparam logic [7:0] AddressCommit = 8'h7f;

  // Synchronize the ring reset
  logic reset_sync;
  logic reset;

  sce_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_sync)
  );

  always_ff @(posedge clk) begin
    reset <= !reset_sync;
  end

  // Crossing synchronizers
  logic       request_sync;
  logic [6:0] flags_sync;

  sce_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  for (genvar flag = 0; flag < 7; flag++) begin : g_flag_sync
    sce_sync u_flag_sync (
      .clk      (clk),
      .data_in  (error_flags[flag]),
      .data_out (flags_sync[flag])
    );
  end

  // Packet parser
  logic [1:0] byte_index;
  logic       packet_hit;
  logic       packet_write;
  logic       packet_read;
  logic [7:0] packet_address;
  logic       byte_in;
  logic       data_byte;
  logic       register_write;
  logic       register_read;

  assign byte_in        = ring_in_valid && !reset;
  assign data_byte      = byte_in && byte_index == 2'd3;
  assign register_write = data_byte && packet_hit && packet_write;
  assign register_read  = data_byte && packet_hit && packet_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_index   <= '0;
      packet_hit   <= 1'b0;
      packet_write <= 1'b0;
      packet_read  <= 1'b0;
    end else if (byte_in) begin
      byte_index <= byte_index + 2'd1;
      case (byte_index)
        2'd0: begin
          packet_hit <= ring_in_data == TargetId;
        end
        2'd1: begin
          packet_write <= ring_in_data == CommandWrite;
          packet_read  <= ring_in_data == CommandRead;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (byte_in && byte_index == 2'd2) begin
      packet_address <= ring_in_data;
    end
  end

  // Working registers
  logic [8:0][9:0]   working_weight;
  logic [8:0][15:0]  working_offset;
  logic [8:0][15:0]  working_slope;
  logic [8:0][7:0]   working_low;
  logic [8:0][7:0]   working_high;
  logic [3:0]        working_angle_count;
  logic [2:0]        working_filter_shift;
  logic [15:0]       working_origin;
  logic [1:0]        working_events;
  logic [15:0][11:0] working_k_table;
  logic              commit;
  logic [3:0]        angle;
  logic [2:0]        field;
  logic [3:0]        entry;
  logic              table_address;

  // Clamp the angle index to the table size
  // Every access checks the address first, so the clamp never changes one.
  assign angle  = packet_address[6:3] > 4'd8 ? 4'd8 : packet_address[6:3];
  assign field  = packet_address[2:0];
  assign entry  = {packet_address[5], packet_address[3:1]};
  assign table_address = packet_address >= AddressTable && packet_address < AddressFlags;
  assign commit = register_write && packet_address == AddressCommit;

  always_ff @(posedge clk) begin
    if (register_write) begin
      if (packet_address < AddressCount) begin
        case (field)
          3'd0: working_weight[angle][7:0]  <= ring_in_data;
          3'd1: working_weight[angle][9:8]  <= ring_in_data[1:0];
          3'd2: working_offset[angle][7:0]  <= ring_in_data;
          3'd3: working_offset[angle][15:8] <= ring_in_data;
          3'd4: working_slope[angle][7:0]   <= ring_in_data;
          3'd5: working_slope[angle][15:8]  <= ring_in_data;
          3'd6: working_low[angle]          <= ring_in_data;
          default: working_high[angle]      <= ring_in_data;
        endcase
      end
      if (packet_address == AddressCount) begin
        working_angle_count <= ring_in_data[3:0];
      end
      if (packet_address == AddressShift) begin
        working_filter_shift <= ring_in_data[2:0];
      end
      if (packet_address == AddressOrigin) begin
        working_origin[7:0] <= ring_in_data;
      end
      if (packet_address == AddressOrigin + 8'd1) begin
        working_origin[15:8] <= ring_in_data;
      end
      if (table_address) begin
        if (packet_address[0]) begin
          working_k_table[entry][11:8] <= ring_in_data[3:0];
        end else begin
          working_k_table[entry][7:0] <= ring_in_data;
        end
      end
    end
  end

  // Event bits are taken by the next commit
  // They are reset with the ring, unlike the working data, because a commit
  // must never carry an unknown event into the core.
  always_ff @(posedge clk) begin
    if (reset) begin
      working_events <= '0;
    end else if (commit) begin
      working_events <= '0;
    end else if (register_write && packet_address == AddressEvents) begin
      working_events <= ring_in_data[1:0];
    end
  end

  // Staged sets
  logic [8:0][9:0]   staged_weight [2];
  logic [8:0][15:0]  staged_offset [2];
  logic [8:0][15:0]  staged_slope [2];
  logic [8:0][7:0]   staged_low [2];
  logic [8:0][7:0]   staged_high [2];
  logic [3:0]        staged_angle_count [2];
  logic [2:0]        staged_filter_shift [2];
  logic [15:0]       staged_origin [2];
  logic [15:0][11:0] staged_k_table [2];
  logic [1:0]        staged_valid;
  logic              newest;
  logic              held;
  logic              commit_set;
  logic [1:0]        pending_events;
  logic [1:0]        transfer_events;
  logic              acquire;
  logic              release_set;

  // A commit never writes the set held for an exchange
  assign commit_set  = acknowledge ? !held : !newest;
  assign acquire     = !acknowledge && request_sync;
  assign release_set = acknowledge && !request_sync;

  // Copy the working registers on a commit
  always_ff @(posedge clk) begin
    if (commit) begin
      staged_weight[commit_set]       <= working_weight;
      staged_offset[commit_set]       <= working_offset;
      staged_slope[commit_set]        <= working_slope;
      staged_low[commit_set]          <= working_low;
      staged_high[commit_set]         <= working_high;
      staged_angle_count[commit_set]  <= working_angle_count;
      staged_filter_shift[commit_set] <= working_filter_shift;
      staged_origin[commit_set]       <= working_origin;
      staged_k_table[commit_set]      <= working_k_table;
    end
  end

  // Exchange, ring side
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid    <= '0;
      newest          <= 1'b0;
      held            <= 1'b0;
      acknowledge     <= 1'b0;
      pending_events  <= '0;
      transfer_events <= '0;
    end else begin
      if (commit) begin
        staged_valid[commit_set] <= 1'b1;
        newest                   <= commit_set;
      end
      if (acquire) begin
        acknowledge     <= 1'b1;
        held            <= newest;
        transfer_events <= pending_events;
        pending_events  <= commit ? working_events : 2'b00;
      end else begin
        if (release_set) begin
          acknowledge <= 1'b0;
        end
        if (commit) begin
          pending_events <= pending_events | working_events;
        end
      end
    end
  end

  assign held_weight       = staged_weight[held];
  assign held_offset       = staged_offset[held];
  assign held_slope        = staged_slope[held];
  assign held_low          = staged_low[held];
  assign held_high         = staged_high[held];
  assign held_angle_count  = staged_angle_count[held];
  assign held_filter_shift = staged_filter_shift[held];
  assign held_origin       = staged_origin[held];
  assign held_k_table      = staged_k_table[held];
  assign held_valid        = staged_valid[held];
  assign held_events       = transfer_events;

  // Select the read value
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'd0;
    if (packet_address < AddressCount) begin
      case (field)
        3'd0: read_value = working_weight[angle][7:0];
        3'd1: read_value = {6'd0, working_weight[angle][9:8]};
        3'd2: read_value = working_offset[angle][7:0];
        3'd3: read_value = working_offset[angle][15:8];
        3'd4: read_value = working_slope[angle][7:0];
        3'd5: read_value = working_slope[angle][15:8];
        3'd6: read_value = working_low[angle];
        default: read_value = working_high[angle];
      endcase
    end else if (table_address) begin
      if (packet_address[0]) begin
        read_value = {4'd0, working_k_table[entry][11:8]};
      end else begin
        read_value = working_k_table[entry][7:0];
      end
    end else begin
      case (packet_address)
        AddressCount:         read_value = {4'd0, working_angle_count};
        AddressShift:         read_value = {5'd0, working_filter_shift};
        AddressOrigin:        read_value = working_origin[7:0];
        AddressOrigin + 8'd1: read_value = working_origin[15:8];
        AddressEvents:        read_value = {6'd0, working_events};
        AddressFlags:         read_value = {1'b0, flags_sync};
        AddressStatus:        read_value = {5'd0, pending_events != 2'b00,
                                            acknowledge || request_sync, staged_valid[newest]};
        default:              read_value = 8'd0;
      endcase
    end
  end

  // Pass the byte on, with read data in place
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= byte_in;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_in) begin
      ring_out_data <= register_read ? read_value : ring_in_data;
    end
  end

endmodule
