// Tap RAM arbiter and ring tap commands

module tap_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        multiply_enable,
  input  logic [7:0]  multiply_address,
  input  logic        update_enable,
  input  logic        update_write,
  input  logic [7:0]  update_address,
  input  logic [47:0] update_data,
  input  logic        engine_busy,
  input  logic        command_valid,
  input  logic [1:0]  command,
  input  logic [7:0]  command_bin,
  input  logic [23:0] command_re,
  input  logic [23:0] command_im,
  output logic        tap_enable,
  output logic        tap_write,
  output logic [7:0]  tap_address,
  output logic [47:0] tap_data,
  input  logic [47:0] tap_read_data,
  output logic [47:0] read_data,
  output logic        command_busy,
  output logic [23:0] read_re,
  output logic [23:0] read_im
);

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ  = 2'd2;
  localparam logic [1:0] COMMAND_FILL  = 2'd3;

  logic        busy_q;
  logic [1:0]  command_q;
  logic [7:0]  address_q;
  logic [47:0] word_q;
  logic [4:0]  read_flight_q;
  logic        read_issued_q;
  logic [23:0] read_re_q;
  logic [23:0] read_im_q;
  logic        go;
  logic        command_read;

  // Serve the command only in cycles that no pass could use
  assign go           = busy_q & ~engine_busy & ~multiply_enable & ~update_enable & ~read_issued_q;
  assign command_read = (command_q == COMMAND_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      command_q     <= 2'd0;
      address_q     <= 8'd0;
      read_flight_q <= 5'd0;
      read_issued_q <= 1'b0;
      read_re_q     <= 24'd0;
      read_im_q     <= 24'd0;
    end else begin
      read_flight_q <= {read_flight_q[3:0], go & command_read};
      if (command_valid) begin
        // A new command replaces the one in progress
        busy_q        <= 1'b1;
        command_q     <= command;
        read_issued_q <= 1'b0;
        read_flight_q <= 5'd0;
        if (command == COMMAND_FILL) begin
          address_q <= 8'd0;
        end else begin
          address_q <= {command_bin[1:0], command_bin[3:2], command_bin[5:4], command_bin[7:6]};
        end
      end else if (go) begin
        if (command_read) begin
          read_issued_q <= 1'b1;
        end else if ((command_q == COMMAND_WRITE) || (address_q == 8'd255)) begin
          busy_q <= 1'b0;
        end else begin
          address_q <= address_q + 8'd1;
        end
      end else if (read_flight_q[3]) begin
        read_re_q <= read_data[23:0];
        read_im_q <= read_data[47:24];
      end else if (read_flight_q[4]) begin
        // Clear busy a cycle after the result settles, since the ring samples both asynchronously
        busy_q        <= 1'b0;
        read_issued_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      word_q <= {command_im, command_re};
    end
  end

  // Merge the RAM requests
  always_comb begin
    tap_enable  = multiply_enable | update_enable | go;
    tap_write   = (update_enable & update_write) | (go & ~command_read);
    tap_address = ({8{multiply_enable}} & multiply_address) | ({8{update_enable}} & update_address) | ({8{go}} & address_q);
    tap_data    = update_enable ? update_data : word_q;
  end

  // Register the tap outputs after their route from the macro
  always_ff @(posedge clk) begin
    read_data <= tap_read_data;
  end

  assign command_busy = busy_q;
  assign read_re      = read_re_q;
  assign read_im      = read_im_q;

endmodule
