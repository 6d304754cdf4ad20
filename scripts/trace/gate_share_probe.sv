// Open share of every clock gate on one run, as a table at the end
`timescale 1ns / 1ps

package acq_gate_share;

  string   gate_path [$];
  longint  open_edges [$];
  longint  clock_edges [$];
  realtime first_edge [$];
  realtime last_edge [$];

  function automatic int enrol(string path);
    gate_path.push_back(path);
    open_edges.push_back(0);
    clock_edges.push_back(0);
    first_edge.push_back(-1.0);
    last_edge.push_back(-1.0);
    return gate_path.size() - 1;
  endfunction

  function automatic void clock_edge(int slot, realtime now);
    clock_edges[slot]++;
    if (first_edge[slot] < 0) first_edge[slot] = now;
    last_edge[slot] = now;
  endfunction

endpackage

// One in every acq_icg. An open cycle is a rising edge that the gate
// passes, counted on gclk, so a pulse that is still unknown does not count.
module acq_gate_share_gate (
  input logic clk,
  input logic gclk
);

  int slot;

  initial slot = acq_gate_share::enrol($sformatf("%m"));

  always @(posedge clk) acq_gate_share::clock_edge(slot, $realtime);

  always @(posedge gclk) begin
    if (gclk === 1'b1) acq_gate_share::open_edges[slot]++;
  end

endmodule

// One in acq. It counts the three domain clocks, names each gate's clock
// by the domain whose edges it saw, and prints the table.
module acq_gate_share_table (
  input logic clk_core,
  input logic clk_cfg,
  input logic clk_cap
);

  localparam int DOMAINS = 3;

  string   clock_name [DOMAINS] = '{"clk_core", "clk_cfg", "clk_cap"};
  longint  edges [DOMAINS] = '{default: 0};
  realtime first [DOMAINS] = '{default: -1.0};
  realtime last [DOMAINS];

  function automatic void domain_edge(int domain);
    edges[domain]++;
    if (first[domain] < 0) first[domain] = $realtime;
    last[domain] = $realtime;
  endfunction

  always @(posedge clk_core) domain_edge(0);
  always @(posedge clk_cfg) domain_edge(1);
  always @(posedge clk_cap) domain_edge(2);

  function automatic string left(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string right(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {" ", padded};
    return padded;
  endfunction

  function automatic string row(string name, string clock, string open, string cycles, string share);
    return {left(name, 40), " ", left(clock, 9), right(open, 12), right(cycles, 12), right(share, 8)};
  endfunction

  function automatic string instance_of(string path, string top);
    string name = path;
    if (name.len() > top.len() && name.substr(0, top.len() - 1) == top) begin
      name = name.substr(top.len(), name.len() - 1);
    end
    if (name.len() > 14 && name.substr(name.len() - 14, name.len() - 1) == ".u_share_probe") begin
      name = name.substr(0, name.len() - 15);
    end
    return name;
  endfunction

  final begin
    string test;
    string top;
    string names [$];
    string clocks [$];
    int    order [$];
    int    failures;
    int    count;

    failures = 0;
    count = acq_gate_share::gate_path.size();
    if (!$value$plusargs("test=%s", test)) test = "unnamed";
    top = $sformatf("%m");
    top = top.substr(0, top.len() - $sformatf("u_share_table").len() - 1);

    for (int slot = 0; slot < count; slot++) begin
      automatic string clock = "none";
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (acq_gate_share::clock_edges[slot] == edges[domain]
            && acq_gate_share::first_edge[slot] == first[domain]
            && acq_gate_share::last_edge[slot] == last[domain]) begin
          clock = clock_name[domain];
        end
      end
      names.push_back(instance_of(acq_gate_share::gate_path[slot], top));
      clocks.push_back(clock);
      order.push_back(slot);
    end
    order.sort() with (names[item]);

    $display("gate share: %0d gates on the %s run, %0d clk_core, %0d clk_cfg and %0d clk_cap cycles",
             count, test, edges[0], edges[1], edges[2]);
    $display("%s", row("instance", "clock", "open cycles", "cycles", "share"));
    foreach (order[n]) begin
      automatic int     slot = order[n];
      automatic longint cycles = acq_gate_share::clock_edges[slot];
      automatic longint open = acq_gate_share::open_edges[slot];
      automatic string  share = cycles == 0 ? "-" : $sformatf("%.4f", real'(open) / real'(cycles));
      $display("%s", row(names[slot], clocks[slot], $sformatf("%0d", open), $sformatf("%0d", cycles), share));
      if (cycles == 0 || clocks[slot] == "none") begin
        $display("GATE SHARE FAIL: %s counted %0d cycles of its clock, matching no domain clock",
                 names[slot], cycles);
        failures++;
      end
    end

    if (count == 0) begin
      $display("GATE SHARE FAIL: no clock gate found");
    end else if (failures == 0) begin
      $display("GATE SHARE PASS: %0d gates", count);
    end
  end

endmodule

bind acq_icg acq_gate_share_gate u_share_probe (.*);
bind acq acq_gate_share_table u_share_table (.*);
