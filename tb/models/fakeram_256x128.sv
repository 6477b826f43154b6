// Behavioural model of the fakeram_256x128 macro, with an optional stuck bit
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];
  bit stuck_enable;
  int stuck_address;
  int stuck_bit;
  bit stuck_value;
  string setting;
  string entry;
  string character;
  string own_path;
  string path;
  string number;
  int colon [3];
  int found;
  int first;

  // Dots for slashes, escapes and spaces dropped
  function automatic string normalised(string name);
    string result;
    string letter;
    result = "";
    for (int position = 0; position < name.len(); position++) begin
      letter = name.substr(position, position);
      if (letter == "/")
        result = {result, "."};
      else if (letter != "\\" && letter != " ")
        result = {result, letter};
    end
    return result;
  endfunction

  // Every level of the wanted path, counted from the end, equals the own path's level there, or ends it after an
  // underscore
  function automatic bit selected(string own, string wanted);
    int own_end;
    int own_start;
    int wanted_end;
    int wanted_start;
    string level;
    string candidate;
    if (wanted.len() == 0)
      return 0;
    own_end = own.len();
    wanted_end = wanted.len();
    while (wanted_end > 0) begin
      wanted_start = wanted_end;
      while (wanted_start > 0 && wanted.substr(wanted_start - 1, wanted_start - 1) != ".")
        wanted_start--;
      own_start = own_end;
      while (own_start > 0 && own.substr(own_start - 1, own_start - 1) != ".")
        own_start--;
      if (own_end <= own_start || wanted_end <= wanted_start)
        return 0;
      level = wanted.substr(wanted_start, wanted_end - 1);
      candidate = own.substr(own_start, own_end - 1);
      if (candidate != level) begin
        if (candidate.len() <= level.len())
          return 0;
        if (candidate.substr(candidate.len() - level.len() - 1, candidate.len() - 1) != {"_", level})
          return 0;
      end
      wanted_end = wanted_start - 1;
      own_end = own_start - 1;
    end
    return 1;
  endfunction

  // +stuck=<path>:<address>:<bit>:<value>, several separated by commas; path as %m prints it, or its last levels.
  // A flattened netlist names the macro with one escaped identifier, with slashes (u_banks/u_sram0/u_macro) or
  // with dots after a prefix (u_u_banks.u_sram0.u_macro), so slashes also separate levels and a level of the own
  // path may carry a prefix that ends in an underscore. The block declares nothing, so that %m names the
  // instance alone; plain strings keep Icarus able to run it.
  initial begin
    stuck_enable = 0;
    if ($value$plusargs("stuck=%s", setting)) begin
      own_path = normalised($sformatf("%m"));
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
          path = normalised(entry.substr(0, colon[0] - 1));
          if (selected(own_path, path)) begin
            stuck_enable = 1;
            number = entry.substr(colon[0] + 1, colon[1] - 1);
            stuck_address = number.atoi();
            number = entry.substr(colon[1] + 1, colon[2] - 1);
            stuck_bit = number.atoi();
            number = entry.substr(colon[2] + 1, entry.len() - 1);
            stuck_value = number.atoi() != 0;
            $display("%s: bit %0d of word %0d stuck at %0d", own_path, stuck_bit, stuck_address, stuck_value);
          end
        end
      end
    end
  end

  // Read before write; a write replaces the word
  always @(posedge clk) begin
    if (ce_in) begin
      logic [127:0] word;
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
