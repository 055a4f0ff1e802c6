// Lockstep bench functions

package lockstep_pkg;

  // Operations of the configuration header
  localparam bit [3:0] OP_THR_WRITE = 4'd1;
  localparam bit [3:0] OP_THR_READ = 4'd2;
  localparam bit [3:0] OP_COEF_WRITE = 4'd3;
  localparam bit [3:0] OP_COEF_READ = 4'd4;

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // Mix full-scale, zero and moderate values
  function automatic bit [15:0] random_component();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 4) return 16'h7fff;
    if (pick < 8) return 16'h8000;
    if (pick < 11) return 16'h0000;
    if (pick < 55) return 16'($urandom_range(8000, 0)) - 16'd4000;
    return 16'($urandom());
  endfunction

  // Gains near 1.0 with small offsets, and some words that saturate
  function automatic bit [47:0] random_word();
    bit [11:0] gain_i;
    bit [11:0] gain_q;
    bit [11:0] offset_i;
    bit [11:0] offset_q;
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 8) return {$urandom(), 16'($urandom())};
    gain_i = 12'(1024 + int'($urandom_range(400, 0)) - 200);
    gain_q = 12'(int'($urandom_range(300, 0)) - 150);
    offset_i = 12'(int'($urandom_range(40, 0)) - 20);
    offset_q = 12'(int'($urandom_range(40, 0)) - 20);
    if (pick < 14) gain_i = 12'h7ff;
    return {offset_q, offset_i, gain_q, gain_i};
  endfunction

  function automatic int random_reset_length();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 45) return 2;
    if (pick < 65) return 3;
    if (pick < 90) return $urandom_range(8, 4);
    return $urandom_range(40, 9);
  endfunction

  function automatic string pad(string name);
    string padded;
    padded = name;
    while (padded.len() < 48) padded = {padded, " "};
    return padded;
  endfunction

  // Read a stimulus file: a comment line, then one line a cycle
  // Bit 131 marks the end, and bits 130 to 128 are rst_n, valid and config.
  function automatic bit read_stimulus(string file_name, ref logic [131:0] lines[$]);
    int handle;
    string text;
    logic [131:0] value;
    bit ended;
    int line;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("LOCKSTEP FAIL: cannot open %s", file_name);
      return 0;
    end
    ended = 0;
    line = 0;
    while (!ended && $fgets(text, handle) > 0) begin
      line++;
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h", value) != 1 || $isunknown(value)) begin
        $display("LOCKSTEP FAIL: %s line %0d is not a stimulus line", file_name, line);
        $fclose(handle);
        return 0;
      end
      if (value[131]) begin
        if (value[130:0] != '0) begin
          $display("LOCKSTEP FAIL: %s line %0d is a bad end marker", file_name, line);
          $fclose(handle);
          return 0;
        end
        ended = 1;
      end else lines.push_back(value);
    end
    $fclose(handle);
    if (!ended || lines.size() == 0) begin
      $display("LOCKSTEP FAIL: %s is empty or has no end marker", file_name);
      return 0;
    end
    $display("read %0d cycles from %s", lines.size(), file_name);
    return 1;
  endfunction

endpackage
