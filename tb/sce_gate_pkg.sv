// SCE clock gate bench package

`timescale 1ns/1ps

package sce_gate_pkg;

  localparam int GATED_BANK = 0;
  localparam int GATED_ROW_BUFFER = 1;
  localparam int GATED_DIFFERENCE_MAP = 2;

  // Bench state that the probes read
  // The bench copies clk_core here, because a probe bound into a macro sees
  // only the macro's own pins. core_reset is the bench's model of the
  // synchronized core reset in the current cycle.
  bit     core_clock = 1'b0;
  bit     core_reset = 1'b0;
  bit     judging = 1'b0;
  longint core_cycle = 0;
  bit     failed = 1'b0;

  // Stop at the first failure
  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (core cycle %0d)", reason, core_cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string text);
    if (!failed)
      $display("[%0d] %s", core_cycle, text);
  endfunction

  // Instance names
  function automatic int find_text(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return k;
    return -1;
  endfunction

  // Take the number in brackets after part, as in g_bank[5]
  function automatic int index_after(string text, string part);
    int at;
    int value;
    at = find_text(text, part);
    if (at < 0)
      return -1;
    value = 0;
    for (int k = at + part.len(); k < text.len() && text[k] >= "0" && text[k] <= "9"; k++)
      value = 10 * value + int'(text[k] - "0");
    return value;
  endfunction

  // Drop the bench, the probe and the escapes of a flat netlist from a path
  function automatic string design_path(string text);
    string kept;
    int    start;
    int    stop;
    start = find_text(text, "dut.");
    start = start < 0 ? 0 : start + 4;
    stop = text.len() - 1;
    while (stop > start && text[stop] != ".")
      stop--;
    kept = "";
    for (int k = start; k < stop; k++)
      if (text[k] != "\\" && text[k] != " ")
        kept = {kept, text.substr(k, k)};
    return kept;
  endfunction

  // Clock gate cells
  string  gate_names[$];
  longint gate_edges[$];

  function automatic int register_gate(string name);
    gate_names.push_back(design_path(name));
    gate_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

  // Gated macros
  string  macro_names[$];
  int     macro_kinds[$];
  int     macro_banks[$];
  longint macro_open_cycles[$];
  longint macro_closed_cycles[$];
  longint macro_accesses[$];

  function automatic int register_macro(string name, int kind);
    string path;
    path = design_path(name);
    macro_names.push_back(path);
    macro_kinds.push_back(kind);
    macro_banks.push_back(kind == GATED_BANK ? index_after(path, "g_bank[") : -1);
    macro_open_cycles.push_back(0);
    macro_closed_cycles.push_back(0);
    macro_accesses.push_back(0);
    return macro_names.size() - 1;
  endfunction

  function automatic int count_macros(int kind);
    int count;
    count = 0;
    foreach (macro_kinds[k])
      if (macro_kinds[k] == kind)
        count++;
    return count;
  endfunction

  // Bank accesses that release 1.2 makes
  // Release 1.2 loads every pair's address register on each access and its
  // write data on each write, so an enabled bank sees the address of the
  // access that enabled it and, in a write, the word written back.
  typedef struct {
    int frame;
    int row;
    int word;
  } bank_word_t;

  typedef struct {
    int           frame;
    int           row;
    int           word;
    logic [255:0] data;
    longint       cycle;
  } bank_write_t;

  bank_word_t  expected_reads[$];
  bank_word_t  expected_writes[$];
  bank_write_t bank_writes[$];
  longint      bank_reads_seen = 0;

  function automatic void expect_sweep(int frame, int row, bit restart);
    for (int word = 0; word < 16; word++) begin
      if (!restart)
        expected_reads.push_back('{frame: frame, row: row, word: word});
      expected_writes.push_back('{frame: frame, row: row, word: word});
    end
  endfunction

  function automatic void bank_access(int index, logic write, logic [7:0] address, logic [255:0] data);
    bank_word_t want;
    string      kind;
    int         bank;
    kind = write ? string'("write") : string'("read");
    bank = macro_banks[index];
    if (write !== 1'b0 && write !== 1'b1)
      fail($sformatf("%s enabled with we_in unknown", macro_names[index]));
    if (write ? expected_writes.size() == 0 : expected_reads.size() == 0)
      fail($sformatf("%s: bank %s at address %02h that no sweep makes", macro_names[index], kind, address));
    want = write ? expected_writes.pop_front() : expected_reads.pop_front();
    if (bank != want.row / 16 || address !== 8'(16 * (want.row % 16) + want.word))
      fail($sformatf("bank %0d %s at address %02h, where release 1.2 gives bank %0d address %02h (frame %0d row %0d word %0d)",
                     bank, kind, address, want.row / 16, 16 * (want.row % 16) + want.word, want.frame, want.row,
                     want.word));
    if (write)
      bank_writes.push_back('{frame: want.frame, row: want.row, word: want.word, data: data, cycle: core_cycle});
    else
      bank_reads_seen++;
  endfunction

endpackage
