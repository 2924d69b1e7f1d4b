// Iteration ordering probe for epc_tile_tb, bound into the bench by scripts/probes.sh
`timescale 1ns/1ps

// The lanes write the dose and intensity planes in place, one pixel group at a time behind its
// own clock gate, and the next iteration reads them through the apertures: dose rows 0 to 2 and
// intensity rows 0 and 1 on its restart edge, then dose row centre + 3 and intensity row
// centre + 2 on each advance edge. Every location that iteration k+1 reads must hold the write
// of iteration k, landed on an earlier edge, and the margin is the number of edges between the
// two. Writes are taken at the plane gates and matched in order to the groups entering the lanes.
module epc_tile_probes (
  input logic clk,
  input logic rst_n
);

  // Pixel groups of a plane row at LANES = 2
  localparam int GROUPS = 4;

  // Plane gate enables
  logic [1:0][7:0][GROUPS-1:0] plane_write;

  for (genvar r = 0; r < 8; r++) begin : g_plane_row
    for (genvar g = 0; g < GROUPS; g++) begin : g_plane_group
      assign plane_write[0][r][g] = epc_tile_tb.dut.planes.plane_row[r].plane_group[g].dose_gate.enable;
      assign plane_write[1][r][g] = epc_tile_tb.dut.planes.plane_row[r].plane_group[g].intensity_gate.enable;
    end
  end

  // Writes in flight and landed
  int plane_iteration = 0;
  longint plane_edge = 0;
  int plane_taps [2][$];
  int landed_iteration [2][8][GROUPS];
  longint landed_edge [2][8][GROUPS];
  longint plane_reads = 0;
  longint smallest_margin [2] = '{1000000, 1000000};

  function automatic string plane_name(input int plane);
    return plane == 0 ? "dose" : "intensity";
  endfunction

  // The bench's fail stops the run if the simulator carries on after $error
  task automatic ordering_fail(input string message);
    $error("%s", message);
    epc_tile_tb.fail(message);
  endtask

  task automatic check_plane_row(input int plane, input int plane_row, input int reader);
    for (int g = 0; g < GROUPS; g++) begin
      longint margin;
      if (landed_iteration[plane][plane_row][g] != reader - 1)
        ordering_fail($sformatf("iteration %0d reads %s plane row %0d group %0d on edge %0d before the write of iteration %0d has landed (%s)",
                                reader, plane_name(plane), plane_row, g, plane_edge, reader - 1,
                                landed_iteration[plane][plane_row][g] < 0 ? "not written since reset" :
                                $sformatf("it holds iteration %0d", landed_iteration[plane][plane_row][g])));
      margin = plane_edge - landed_edge[plane][plane_row][g];
      if (margin < smallest_margin[plane]) smallest_margin[plane] = margin;
      plane_reads++;
    end
  endtask

  task automatic land_writes(input int plane);
    for (int r = 0; r < 8; r++) begin
      for (int g = 0; g < GROUPS; g++) begin
        int tap;
        if (!plane_write[plane][r][g]) continue;
        if (plane_taps[plane].size() == 0) ordering_fail($sformatf("%s plane write with no pixel group in the lanes", plane_name(plane)));
        tap = plane_taps[plane].pop_front();
        if (r != (tap / 8) % 8 || g != tap % 8)
          ordering_fail($sformatf("%s plane write of row %0d group %0d, where the lanes hold row %0d group %0d next",
                                  plane_name(plane), r, g, (tap / 8) % 8, tap % 8));
        landed_iteration[plane][r][g] = tap / 64;
        landed_edge[plane][r][g] = plane_edge;
      end
    end
  endtask

  // On the rising edge, with the enables of the cycle that ends there. Reads come first,
  // because a read sees the plane as it was before a write on the same edge.
  always @(posedge clk) begin
    plane_edge++;
    if (!rst_n) begin
      plane_taps[0].delete();
      plane_taps[1].delete();
      foreach (landed_iteration[p, r, g]) landed_iteration[p][r][g] = -1;
    end else begin
      if (epc_tile_tb.dut.window.restart_next) begin
        for (int r = 0; r < 3; r++) check_plane_row(0, r, plane_iteration + 1);
        for (int r = 0; r < 2; r++) check_plane_row(1, r, plane_iteration + 1);
      end else if (epc_tile_tb.dut.window.advance && !epc_tile_tb.dut.window.first_iteration) begin
        if (epc_tile_tb.dut.window.centre_row <= 3'd4) check_plane_row(0, int'(epc_tile_tb.dut.window.centre_row) + 3, plane_iteration);
        if (epc_tile_tb.dut.planes.centre_row <= 3'd5) check_plane_row(1, int'(epc_tile_tb.dut.planes.centre_row) + 2, plane_iteration);
      end

      land_writes(0);
      land_writes(1);

      if (epc_tile_tb.dut.control.tap_plane) begin
        plane_taps[0].push_back(plane_iteration * 64 + int'(epc_tile_tb.dut.control.row) * 8 + int'(epc_tile_tb.dut.control.group));
        plane_taps[1].push_back(plane_iteration * 64 + int'(epc_tile_tb.dut.control.row) * 8 + int'(epc_tile_tb.dut.control.group));
      end
      if (epc_tile_tb.dut.control.restart_first || epc_tile_tb.dut.control.restart_next) plane_iteration++;
    end
  end

  // Summary, after the bench's last line
  final begin
    if (plane_reads == 0) $error("iteration ordering: no later iteration read a plane");
    else
      $display("iteration ordering: smallest margin %0d cycles in the dose plane and %0d in the intensity plane over %0d plane reads",
               smallest_margin[0], smallest_margin[1], plane_reads);
  end

endmodule

bind epc_tile_tb epc_tile_probes probes (
  .clk  (clk),
  .rst_n(rst_n)
);
