// Bank port combiner and read register

module bank_access (
  input  logic             clk,
  input  logic [3:0]       engine_read_enable,
  input  logic [3:0][7:0]  engine_read_address,
  input  logic [3:0]       engine_write_enable,
  input  logic [3:0][7:0]  engine_write_address,
  input  logic [3:0][31:0] engine_write_data,
  input  logic [3:0][1:0]  engine_write_mask,
  input  logic [3:0]       multiply_read_enable,
  input  logic [3:0][7:0]  multiply_read_address,
  input  logic [3:0]       multiply_write_enable,
  input  logic [3:0][7:0]  multiply_write_address,
  input  logic [3:0][31:0] multiply_write_data,
  input  logic [3:0]       update_read_enable,
  input  logic [3:0][7:0]  update_read_address,
  input  logic [3:0]       ring_write_enable,
  input  logic [7:0]       ring_write_address,
  input  logic [31:0]      ring_write_data,
  input  logic [3:0]       output_read_enable,
  input  logic [7:0]       output_read_address,
  input  logic [3:0]       error_write_enable,
  input  logic [7:0]       error_write_address,
  input  logic [31:0]      error_write_data,
  input  logic [1:0]       error_write_mask,
  output logic [3:0]       a_enable,
  output logic [3:0]       a_write,
  output logic [3:0][7:0]  a_address,
  output logic [3:0][31:0] a_data,
  input  logic [3:0][31:0] a_read_data,
  output logic [3:0]       b_enable,
  output logic [3:0][7:0]  b_address,
  output logic [3:0][31:0] b_data,
  output logic [3:0][1:0]  b_mask,
  output logic [3:0][31:0] read_data
);

  // Merge the requests, which the slot rule keeps apart
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_enable[b]  = engine_read_enable[b] | multiply_read_enable[b] | update_read_enable[b] | ring_write_enable[b] | output_read_enable[b];
      a_write[b]   = ring_write_enable[b];
      a_address[b] = ({8{engine_read_enable[b]}} & engine_read_address[b])
                   | ({8{multiply_read_enable[b]}} & multiply_read_address[b])
                   | ({8{update_read_enable[b]}} & update_read_address[b])
                   | ({8{ring_write_enable[b]}} & ring_write_address)
                   | ({8{output_read_enable[b]}} & output_read_address);
      a_data[b]    = ring_write_data;
      b_enable[b]  = engine_write_enable[b] | multiply_write_enable[b] | error_write_enable[b];
      b_address[b] = ({8{engine_write_enable[b]}} & engine_write_address[b])
                   | ({8{multiply_write_enable[b]}} & multiply_write_address[b])
                   | ({8{error_write_enable[b]}} & error_write_address);
      b_data[b]    = ({32{engine_write_enable[b]}} & engine_write_data[b])
                   | ({32{multiply_write_enable[b]}} & multiply_write_data[b])
                   | ({32{error_write_enable[b]}} & error_write_data);
      b_mask[b]    = ({2{engine_write_enable[b]}} & engine_write_mask[b])
                   | ({2{multiply_write_enable[b]}} & 2'b11)
                   | ({2{error_write_enable[b]}} & error_write_mask);
    end
  end

  // Register the bank outputs after their route from the macros
  always_ff @(posedge clk) begin
    read_data <= a_read_data;
  end

endmodule
