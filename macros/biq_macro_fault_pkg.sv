// Stuck-at fault for the behavioural macro models
package biq_macro_fault_pkg;

  // The testbench names the macro to break by a part of its hierarchical name,
  // most simply with macro_key below. Names are compared by their word tokens,
  // so the key matches both the RTL hierarchy and the flattened gate netlist,
  // whatever separator synthesis used. An empty key breaks nothing.
  string fault_instance = "";
  int    fault_bit      = 0;        // data bit that is stuck
  bit    fault_value    = 1'b0;     // stuck-at value
  int    fault_address  = -1;       // word address of the stuck cell, -1 for every word

  // Key of a macro by its index in the fail map: 3b + m is stack position m of
  // bank b (port b/2), 24 + 2q + h is payload half h of sub-queue q.
  function automatic string macro_key(int index);
    if (index < 24) begin
      return $sformatf("g_slice[%0d].u_slice.u_bank_pair.g_bank[%0d].g_stack[%0d]", index / 6, (index / 3) % 2, index % 3);
    end
    return $sformatf("g_slice[%0d].u_slice.u_subqueue.g_payload[%0d]", (index - 24) / 2, index % 2);
  endfunction

  // lower case, every run of characters other than letters and digits becomes one dot
  function automatic string tokens(string name);
    string result;
    bit    separator;
    result = ".";
    separator = 1'b1;
    for (int i = 0; i < name.len(); i++) begin
      byte c;
      c = name.getc(i);
      if ((c >= "a" && c <= "z") || (c >= "0" && c <= "9")) begin
        result = {result, string'(c)};
        separator = 1'b0;
      end else if (c >= "A" && c <= "Z") begin
        result = {result, string'(c + 8'd32)};
        separator = 1'b0;
      end else if (!separator) begin
        result = {result, "."};
        separator = 1'b1;
      end
    end
    if (!separator) begin
      result = {result, "."};
    end
    return result;
  endfunction

  // the key selects an instance when its token sequence appears in the instance's path
  function automatic bit selects(string path);
    string key;
    string own;
    key = tokens(fault_instance);
    own = tokens(path);
    if (key == ".") begin
      return 1'b0;
    end
    for (int i = 0; i + key.len() <= own.len(); i++) begin
      if (own.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
