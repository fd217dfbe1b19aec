module memory_fault #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             read,
  input  logic [8:0]       address,
  input  logic [WIDTH-1:0] core_data,
  output logic [WIDTH-1:0] data
);
  import ledge_tb_pkg::*;

  string path = "";
  int serial_seen = 0;
  bit selected = 1'b0;
  logic [8:0] stuck_address = 9'd0;
  logic [WIDTH-1:0] stuck_mask = '0;
  logic [WIDTH-1:0] stuck_value = '0;
  logic [8:0] word_address = 9'd0;

  // The names of fault_instance, separated by dots, must appear in the path in that order. A
  // flattened netlist joins and escapes the names below a partition (u_u_bitmap.u_sram_nw.u_macro).
  function automatic int find_from(input string name, input int from);
    for (int start = from; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) begin
        return start + name.len();
      end
    end
    return -1;
  endfunction

  function automatic bit path_holds(input string names);
    int position = 0;
    int first = 0;
    if (names.len() == 0) begin
      return 1'b0;
    end
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ".") begin
        if (index > first) begin
          position = find_from(names.substr(first, index - 1), position);
          if (position < 0) begin
            return 1'b0;
          end
        end
        first = index + 1;
      end
    end
    return 1'b1;
  endfunction

  // the fault is taken up at the first edge after the bench changes it
  always @(posedge clk) begin
    if (serial_seen != fault_serial) begin
      if (path.len() == 0) begin
        path = $sformatf("%m");
      end
      serial_seen = fault_serial;
      selected = path_holds(fault_instance);
      stuck_address = fault_address[8:0];
      stuck_mask = '0;
      stuck_mask[fault_bit % WIDTH] = 1'b1;
      stuck_value = fault_value ? stuck_mask : '0;
      if (selected) begin
        $display("memory fault: bit %0d of word %0d stuck at %0d in %s", fault_bit % WIDTH, fault_address, fault_value, path);
      end
    end
  end

  // address of the word that the output register holds
  always @(posedge clk) begin
    if (enable && read) begin
      word_address <= address;
    end
  end

  assign data = (selected && word_address == stuck_address) ? ((core_data & ~stuck_mask) | stuck_value) : core_data;

endmodule
