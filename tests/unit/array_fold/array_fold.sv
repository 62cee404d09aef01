// A write to an array with a negative index range, at an address out of that range

module array_fold_row (
  input  logic       clk,
  input  logic       clear,
  input  logic       write,
  input  logic       address_bit,
  input  logic [7:0] data,
  output logic [7:0] element [-3:3]
);

  // Bit 27 of the address is 1 for element -2. With it at 0 the address is out of range, and the language
  // says that the write is then ignored.
  always @(posedge clk) begin
    if (clear) begin
      for (int index = -3; index <= 3; index++) begin
        element[index] <= 8'h00;
      end
    end else if (write) begin
      element[$signed({4'hf, address_bit, 27'h7ff_fffe})] <= data;
    end
  end

endmodule

module array_fold_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic       clear;
  logic       write;
  logic       address_bit;
  logic [7:0] data;
  logic [7:0] element [-3:3];
  int         errors;

  array_fold_row dut (
    .clk         (clk),
    .clear       (clear),
    .write       (write),
    .address_bit (address_bit),
    .data        (data),
    .element     (element)
  );

  task automatic step(bit clear_value, bit write_value, bit bit_value, logic [7:0] data_value);
    clear = clear_value;
    write = write_value;
    address_bit = bit_value;
    data = data_value;
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    errors = 0;

    // in range: element -2 takes the data
    step(1'b1, 1'b0, 1'b1, 8'h00);
    step(1'b0, 1'b1, 1'b1, 8'h5a);
    if (element[-2] !== 8'h5a) begin
      $display("ARRAY_FOLD error: the in-range write left element -2 at %h", element[-2]);
      errors++;
    end

    // out of range
    step(1'b1, 1'b0, 1'b1, 8'h00);
    step(1'b0, 1'b1, 1'b0, 8'ha5);
    for (int index = -3; index <= 3; index++) begin
      $display("ARRAY_FOLD element %0d = %h", index, element[index]);
    end
    if (errors != 0) begin
      $display("ARRAY_FOLD RESULT broken");
    end else if (element[-2] === 8'ha5) begin
      $display("ARRAY_FOLD RESULT folded");
    end else begin
      $display("ARRAY_FOLD RESULT dropped");
    end
    $finish;
  end

endmodule
