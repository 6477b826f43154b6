// Behavioural model of the fakeram7_128x64 macro, with an optional stuck bit
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [128];
  bit stuck_enable;
  int stuck_address;
  int stuck_bit;
  bit stuck_value;
  string setting;
  string entry;
  string character;
  string own_path;
  string path;
  string tail;
  string number;
  int colon [3];
  int found;
  int first;

  // +stuck=<path>:<address>:<bit>:<value>, several separated by commas; path as %m prints it, or a tail of it
  // starting after a dot. The block declares nothing, so that %m names the instance alone; plain strings keep
  // Icarus able to run it.
  initial begin
    stuck_enable = 0;
    if ($value$plusargs("stuck=%s", setting)) begin
      // A flattened netlist names the macro with slashes and an escape, as u_banks/u_sram0/u_macro
      path = $sformatf("%m");
      own_path = "";
      for (int position = 0; position < path.len(); position++) begin
        character = path.substr(position, position);
        if (character == "/")
          own_path = {own_path, "."};
        else if (character != "\\" && character != " ")
          own_path = {own_path, character};
      end
      first = 0;
      for (int last = 0; last <= setting.len(); last++) begin
        if (last < setting.len()) begin
          character = setting.substr(last, last);
          if (character != ",")
            continue;
        end
        entry = setting.substr(first, last - 1);
        first = last + 1;
        found = 0;
        for (int position = entry.len() - 1; position >= 0; position--) begin
          character = entry.substr(position, position);
          if (found < 3 && character == ":") begin
            colon[2 - found] = position;
            found++;
          end
        end
        if (found == 3 && colon[0] > 0) begin
          path = entry.substr(0, colon[0] - 1);
          tail = own_path;
          if (own_path.len() > path.len()) begin
            tail = own_path.substr(own_path.len() - path.len() - 1, own_path.len() - 1);
            path = {".", path};
          end
          if (tail == path) begin
            stuck_enable = 1;
            number = entry.substr(colon[0] + 1, colon[1] - 1);
            stuck_address = number.atoi();
            number = entry.substr(colon[1] + 1, colon[2] - 1);
            stuck_bit = number.atoi();
            number = entry.substr(colon[2] + 1, entry.len() - 1);
            stuck_value = number.atoi() != 0;
            $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_address, stuck_value);
          end
        end
      end
    end
  end

  // Read before write; a write replaces the word
  always @(posedge clk) begin
    if (ce_in) begin
      logic [63:0] word;
      word = memory[addr_in];
      if (stuck_enable && int'(addr_in) == stuck_address) begin
        word[stuck_bit] = stuck_value;
      end
      rd_out <= word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
