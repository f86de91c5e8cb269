module loader (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,

  input  logic        load_start,
  input  logic        load_half,
  input  logic [1:0]  load_size_x_m1,
  input  logic [3:0]  load_size_y_m1,
  input  logic [3:0]  load_size_z_m1,
  output logic        load_busy,

  output logic [7:0]  bank_wr_en,
  output logic [8:0]  bank_wr_addr,
  output logic [31:0] bank_wr_data_even,
  output logic [31:0] bank_wr_data_odd
);

  logic       active;
  logic       write_pending;
  logic       half;
  logic [1:0] size_x_m1;
  logic [3:0] size_y_m1;
  logic [3:0] size_z_m1;
  logic [1:0] column;
  logic [4:0] row;
  logic [4:0] plane;
  logic [7:0] row_base;
  logic [7:0] plane_base;
  logic [7:0] row_pitch;
  logic       take;
  logic       last_column;
  logic       last_row;
  logic       last_plane;
  logic [2:0] even_bank;
  logic [2:0] odd_bank;

  assign take = beat_valid & active;
  assign row_pitch = 8'(size_x_m1) + 8'd1;
  assign last_column = column == size_x_m1;
  assign last_row = row == {size_y_m1, 1'b1};
  assign last_plane = plane == {size_z_m1, 1'b1};

  // footprint walk, x fastest, then y, then z
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      column <= '0;
      row <= '0;
      plane <= '0;
      row_base <= '0;
      plane_base <= '0;
    end else if (load_start && !active) begin
      active <= 1'b1;
      column <= '0;
      row <= '0;
      plane <= '0;
      row_base <= '0;
      plane_base <= '0;
    end else if (take) begin
      if (!last_column) begin
        column <= column + 2'd1;
      end else begin
        column <= '0;
        if (!last_row) begin
          row <= row + 5'd1;
          if (row[0]) begin
            row_base <= row_base + row_pitch;
          end
        end else begin
          row <= '0;
          if (!last_plane) begin
            plane <= plane + 5'd1;
            // an odd plane reuses the word rows of the even plane below it, in the other banks
            if (plane[0]) begin
              row_base <= row_base + row_pitch;
              plane_base <= row_base + row_pitch;
            end else begin
              row_base <= plane_base;
            end
          end else begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start && !active) begin
      half <= load_half;
      size_x_m1 <= load_size_x_m1;
      size_y_m1 <= load_size_y_m1;
      size_z_m1 <= load_size_z_m1;
    end
  end

  // bank write registers
  assign even_bank = {plane[0], row[0], 1'b0};
  assign odd_bank = {plane[0], row[0], 1'b1};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_wr_en <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= take;
      for (int bank = 0; bank < 8; bank++) begin
        bank_wr_en[bank] <= take & ((3'(bank) == even_bank) | (3'(bank) == odd_bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bank_wr_addr <= {half, row_base + 8'(column)};
      bank_wr_data_even <= {beat_data[55:48], beat_data[39:32], beat_data[23:16], beat_data[7:0]};
      bank_wr_data_odd <= {beat_data[63:56], beat_data[47:40], beat_data[31:24], beat_data[15:8]};
    end
  end

  assign beat_ready = active;
  assign load_busy = active | write_pending;

endmodule
