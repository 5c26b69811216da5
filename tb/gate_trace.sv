// Clock gate and memory trace
`timescale 1ns/1ps

package gate_trace_pkg;
  string paths[$];
  bit    opened[$];
  string memories[$];
  byte   accesses[$];

  // Name the instance that holds a monitor
  function automatic string owner_path(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction
endpackage

// One monitor on each clock gate
module gate_trace (
  input logic clk_out
);

  string file_name;
  int    index;

  initial
    if ($value$plusargs("gate_trace=%s", file_name)) begin
      index = gate_trace_pkg::paths.size();
      gate_trace_pkg::paths.push_back(gate_trace_pkg::owner_path($sformatf("%m")));
      gate_trace_pkg::opened.push_back(1'b0);
      forever begin
        @(posedge clk_out);
        gate_trace_pkg::opened[index] = 1'b1;
      end
    end

endmodule

// One monitor on the port of each memory macro
module memory_trace (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  string file_name;
  int    index;
  logic  use_men;
  logic  use_wen;
  logic  use_ren;

  // The macro takes its BIST enables while A_BIST_EN is high, and its functional enables otherwise
  assign use_men = bist_en === 1'b1 ? bist_men : men;
  assign use_wen = bist_en === 1'b1 ? bist_wen : wen;
  assign use_ren = bist_en === 1'b1 ? bist_ren : ren;

  // Sample the enables as the macro does, before the registers beside it update them
  initial
    if ($value$plusargs("gate_trace=%s", file_name)) begin
      index = gate_trace_pkg::memories.size();
      gate_trace_pkg::memories.push_back({gate_trace_pkg::owner_path($sformatf("%m")), ".u_macro"});
      gate_trace_pkg::accesses.push_back(8'd0);
      forever begin
        @(posedge clk);
        if (use_men === 1'b1)
          gate_trace_pkg::accesses[index] = use_wen === 1'b1 ? (use_ren === 1'b1 ? "b" : "w")
                                                             : (use_ren === 1'b1 ? "r" : "e");
      end
    end

endmodule

// Writer of the open gates and memory accesses in each core clock cycle
module gate_trace_writer (
  input logic core_clk
);

  string   file_name;
  int      file;
  longint  cycle;
  longint  run_start;
  longint  run_length;
  realtime edge_time;
  realtime run_time;
  string   run_events;
  string   events;

  // Write one line for each run of cycles with the same events
  function automatic void write_run();
    if (run_length > 0)
      $fdisplay(file, "%0d %0.3f %0d%s", run_start, run_time, run_length, run_events);
  endfunction

  initial
    if ($value$plusargs("gate_trace=%s", file_name)) begin
      file = $fopen(file_name, "w");
      if (file == 0)
        $fatal(1, "gate trace: cannot open %s", file_name);
      cycle = 0;
      run_length = 0;

      // List the gates and memories once every monitor has started
      @(posedge core_clk);
      $fdisplay(file, "# gate trace: first cycle, its rising core_clk edge in ns, cycles, open gates and accesses");
      $fdisplay(file, "# an access is r (read), w (write), b (both) or e (enable alone) and the number of the memory");
      foreach (gate_trace_pkg::paths[gate])
        $fdisplay(file, "gate %0d %s", gate, gate_trace_pkg::paths[gate]);
      foreach (gate_trace_pkg::memories[memory])
        $fdisplay(file, "memory %0d %s", memory, gate_trace_pkg::memories[memory]);

      // Take the events at the falling edge, so that each cycle holds its own rising edge and the gated edges
      // it makes. A gate on the link clock counts in the core cycle whose falling edge follows its edge.
      forever begin
        edge_time = $realtime;
        @(negedge core_clk);
        events = "";
        foreach (gate_trace_pkg::opened[gate])
          if (gate_trace_pkg::opened[gate]) begin
            events = {events, $sformatf(" %0d", gate)};
            gate_trace_pkg::opened[gate] = 1'b0;
          end
        foreach (gate_trace_pkg::accesses[memory])
          if (gate_trace_pkg::accesses[memory] != 0) begin
            events = {events, $sformatf(" %c%0d", gate_trace_pkg::accesses[memory], memory)};
            gate_trace_pkg::accesses[memory] = 8'd0;
          end
        if (run_length > 0 && events == run_events) begin
          run_length++;
        end else begin
          write_run();
          run_start = cycle;
          run_time = edge_time;
          run_length = 1;
          run_events = events;
        end
        cycle++;
        @(posedge core_clk);
      end
    end

  final
    if (file != 0) begin
      write_run();
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end

endmodule

bind clock_gate gate_trace u_gate_trace (.clk_out(clk_out));
bind sram_512x64 memory_trace u_memory_trace (
  .clk     (u_macro.A_CLK),
  .men     (u_macro.A_MEN),
  .wen     (u_macro.A_WEN),
  .ren     (u_macro.A_REN),
  .bist_en (u_macro.A_BIST_EN),
  .bist_men(u_macro.A_BIST_MEN),
  .bist_wen(u_macro.A_BIST_WEN),
  .bist_ren(u_macro.A_BIST_REN)
);
bind sram_512x16 memory_trace u_memory_trace (
  .clk     (u_macro.A_CLK),
  .men     (u_macro.A_MEN),
  .wen     (u_macro.A_WEN),
  .ren     (u_macro.A_REN),
  .bist_en (u_macro.A_BIST_EN),
  .bist_men(u_macro.A_BIST_MEN),
  .bist_wen(u_macro.A_BIST_WEN),
  .bist_ren(u_macro.A_BIST_REN)
);
bind deskew_chip gate_trace_writer u_gate_trace_writer (.core_clk(core_clk));
