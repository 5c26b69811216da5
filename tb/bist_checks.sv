// Memory BIST checks
`timescale 1ns/1ps

package bist_checks_pkg;
  localparam int ACCESSES = 5120;
  localparam int SHOWN_CYCLES = 10;

  string   names[$];
  string   leaves[$];
  bit      rotation[$];
  bit      clocked[$];
  bit      accessed[$];
  bit      pending;
  realtime cycle_edge;
  int      bad_cycles;

  // Name the instance that holds a checker
  function automatic string owner_path(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  // Give the last name of a path
  function automatic string leaf(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(i + 1, path.len() - 1);
    return path;
  endfunction

  // Add a memory, to the rotation tree if its path names a strip memory
  function automatic int add_memory(string path);
    bit strip;
    string key = "u_strip_ram";
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        strip = 1'b1;
    names.push_back(path);
    leaves.push_back(leaf(path));
    rotation.push_back(strip);
    clocked.push_back(1'b0);
    accessed.push_back(1'b0);
    return names.size() - 1;
  endfunction

  // Note a rising edge of a memory clock
  function automatic void note_edge(int index, bit access);
    if (!pending) begin
      pending = 1'b1;
      cycle_edge = $realtime;
    end
    clocked[index] = 1'b1;
    accessed[index] |= access;
  endfunction

  // Close the cycle and list each BIST access made while the other pass tree was clocked
  function automatic void close_cycle(ref string faults[$]);
    string accessed_names;
    string clocked_names;
    bit    bad;
    if (!pending)
      return;
    for (int tree = 0; tree < 2; tree++) begin
      accessed_names = "";
      clocked_names = "";
      foreach (names[m]) begin
        if (accessed[m] && rotation[m] == 1'(tree))
          accessed_names = {accessed_names, " ", leaves[m]};
        if (clocked[m] && rotation[m] != 1'(tree))
          clocked_names = {clocked_names, " ", leaves[m]};
      end
      if (accessed_names != "" && clocked_names != "") begin
        bad = 1'b1;
        if (bad_cycles < SHOWN_CYCLES)
          faults.push_back($sformatf({"BIST access on%s in the cycle of the core clock edge at %0.3f ns,",
                                      " with the other pass tree clocked on%s"},
                                     accessed_names, cycle_edge, clocked_names));
      end
    end
    foreach (names[m]) begin
      clocked[m] = 1'b0;
      accessed[m] = 1'b0;
    end
    pending = 1'b0;
    bad_cycles += bad;
  endfunction
endpackage

// One checker on the BIST port of each memory macro
module bist_check #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             rst_n,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [8:0]       bist_addr,
  input logic [WIDTH-1:0] bist_din,
  input logic [WIDTH-1:0] bist_bm
);

  localparam int ACCESSES = bist_checks_pkg::ACCESSES;

  string name;
  int    index;
  int    step;
  bit    lost;
  int    runs;
  bit    access;
  bit    expect_write;
  bit    expect_data;
  int    expect_addr;
  string expected;
  string seen;

  initial begin
    name = bist_checks_pkg::owner_path($sformatf("%m"));
    index = bist_checks_pkg::add_memory(name);
  end

  // Give access s of March C-: (w0) up, (r0,w1) up, (r1,w0) up, (r0,w1) down, (r1,w0) down, (r0) up
  function automatic void march_access(int s, output bit write, output bit data, output int addr);
    int element;
    int pair;
    if (s < 512) begin
      write = 1'b1;
      data = 1'b0;
      addr = s;
    end else if (s >= ACCESSES - 512) begin
      write = 1'b0;
      data = 1'b0;
      addr = s - (ACCESSES - 512);
    end else begin
      element = 1 + (s - 512) / 1024;
      pair = ((s - 512) % 1024) / 2;
      write = (s - 512) % 2 == 1;
      data = (element == 2 || element == 4) ^ write;
      addr = (element >= 3) ? 511 - pair : pair;
    end
  endfunction

  // Describe an access for a message
  function automatic string describe(bit write, string data, int addr);
    return $sformatf("%s%s at address %0d", write ? "w" : "r", data, addr);
  endfunction

  // Check the March C- order
  // A run that breaks is reported once and then left unchecked until its accesses stop.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step = 0;
      lost = 1'b0;
    end else if (clk === 1'b1) begin
      access = bist_en === 1'b1 && bist_men === 1'b1;
      if (bist_en === 1'b1 && bist_men !== 1'b0 && bist_men !== 1'b1)
        $error("%s: A_BIST_MEN is unknown with A_BIST_EN high", name);

      if (!access) begin
        if (step > 0 && !lost) begin
          $error("%s: clock edge without a BIST access in the middle of a March C- run, at access %0d of %0d",
                 name, step, ACCESSES);
          lost = 1'b1;
        end else begin
          lost = 1'b0;
        end
        step = 0;
      end else if (!lost) begin
        march_access(step, expect_write, expect_data, expect_addr);
        expected = describe(expect_write, $sformatf("%0d", expect_data), expect_addr);
        if (bist_wen === bist_ren || $isunknown({bist_wen, bist_ren})) begin
          $error("%s: BIST access %0d with A_BIST_WEN %b and A_BIST_REN %b, expected %s", name, step, bist_wen,
                 bist_ren, expected);
          lost = 1'b1;
        end else begin
          seen = describe(bist_wen, bist_wen ? $sformatf("%b", bist_din[0]) : "", int'(bist_addr));
          if (bist_wen !== expect_write || bist_addr !== 9'(expect_addr)) begin
            $error("%s: BIST access %0d of March C- is %s, expected %s", name, step, seen, expected);
            lost = 1'b1;
          end else if (expect_write && (bist_din !== {WIDTH{expect_data}} || bist_bm !== {WIDTH{1'b1}})) begin
            $error("%s: BIST access %0d (%s) writes A_BIST_DIN 0x%h with A_BIST_BM 0x%h", name, step, expected,
                   bist_din, bist_bm);
            lost = 1'b1;
          end
        end
        if (!lost)
          step++;
        if (step == ACCESSES) begin
          runs++;
          step = 0;
        end
      end
    end
  end

  // Check the pass trees once a cycle
  // The first falling memory clock edge of a cycle closes it. Every gated memory
  // clock falls with the core clock, after all the rising edges of its cycle, so
  // this needs no path to the clock's source. The last cycle is closed at the end.
  always @(posedge clk)
    if (clk === 1'b1)
      bist_checks_pkg::note_edge(index, bist_en === 1'b1 && bist_men === 1'b1);

  always @(negedge clk) begin
    automatic string faults[$];
    bist_checks_pkg::close_cycle(faults);
    foreach (faults[i])
      $error("%s", faults[i]);
  end

  // Report the runs
  final begin
    automatic string faults[$];
    bist_checks_pkg::close_cycle(faults);
    foreach (faults[i])
      $error("%s", faults[i]);
    if (index == 0 && bist_checks_pkg::bad_cycles > bist_checks_pkg::SHOWN_CYCLES)
      $error("BIST access with the other pass tree clocked in %0d more cycles",
             bist_checks_pkg::bad_cycles - bist_checks_pkg::SHOWN_CYCLES);
    if ($test$plusargs("bist_checks_summary"))
      $display("BIST checks: %0d complete March C- runs on memory %s", runs, name);
  end

endmodule

bind sram_512x64 bist_check #(.WIDTH(64)) u_bist_check (
  .clk      (u_macro.A_CLK),
  .rst_n    (rst_n),
  .bist_en  (u_macro.A_BIST_EN),
  .bist_men (u_macro.A_BIST_MEN),
  .bist_wen (u_macro.A_BIST_WEN),
  .bist_ren (u_macro.A_BIST_REN),
  .bist_addr(u_macro.A_BIST_ADDR),
  .bist_din (u_macro.A_BIST_DIN),
  .bist_bm  (u_macro.A_BIST_BM)
);
bind sram_512x16 bist_check #(.WIDTH(16)) u_bist_check (
  .clk      (u_macro.A_CLK),
  .rst_n    (rst_n),
  .bist_en  (u_macro.A_BIST_EN),
  .bist_men (u_macro.A_BIST_MEN),
  .bist_wen (u_macro.A_BIST_WEN),
  .bist_ren (u_macro.A_BIST_REN),
  .bist_addr(u_macro.A_BIST_ADDR),
  .bist_din (u_macro.A_BIST_DIN),
  .bist_bm  (u_macro.A_BIST_BM)
);
