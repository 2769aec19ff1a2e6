// An access whose setup phase falls in one of the first APB cycles after an APB reset is held until the
// APB side's reset synchronizer releases and is then served, with the core ready and idle throughout.

// apb_presetn low for the minimum length and raised offset ns after an APB clock edge, then an access whose
// setup phase is the cycle that begins cycle edges later (1 for the first cycle after the rise)
task automatic apb_edge_access(real offset, int cycle, bit write, logic [11:0] address, logic [31:0] wdata,
                               output logic [31:0] rdata, output bit slverr, output bit completed);
  @(posedge apb_pclk);
  #2.0;
  apb_presetn = 1'b0;
  repeat (APB_RESET_CYCLES)
    @(posedge apb_pclk);
  #(offset);
  apb_presetn = 1'b1;
  repeat (cycle - 1)
    @(posedge apb_pclk);
  apb_access(write, address, wdata, rdata, slverr, completed);
endtask

task automatic test_apb_reset_edge();
  real offsets [3] = '{1.0, 5.0, 9.0};
  logic [31:0] data;
  bit slverr;
  bit completed;
  int quota;
  string where;

  set_tenant(3, 17, 1023);
  cycles(40);

  foreach (offsets[k]) begin
    for (int cycle = 1; cycle <= 3; cycle++) begin
      where = $sformatf("APB reset released %.0f ns after an edge, access in cycle %0d after the rise", offsets[k],
                        cycle);

      apb_edge_access(offsets[k], cycle, 1'b0, ADDRESS_QUOTA + 12'(16 * 3), 32'd0, data, slverr, completed);
      if (!completed || slverr || data[8:0] != 9'(model.quota[3]))
        fail($sformatf("%s: read of QUOTA[3] completed %0d pslverr %0d data %0d, expected %0d", where, completed,
                       slverr, data[8:0], model.quota[3]));

      quota = 20 + 3 * k + cycle;
      apb_edge_access(offsets[k], cycle, 1'b1, ADDRESS_QUOTA + 12'(16 * 3), 32'(quota), data, slverr, completed);
      if (!completed || slverr)
        fail($sformatf("%s: write of QUOTA[3] completed %0d pslverr %0d", where, completed, slverr));
      apb_read(ADDRESS_QUOTA + 12'(16 * 3), data);
      if (data[8:0] != 9'(quota))
        fail($sformatf("%s: QUOTA[3] reads %0d after a write of %0d", where, data[8:0], quota));
      model.quota[3] = int'(data[8:0]);

      apb_edge_access(offsets[k], cycle, 1'b0, ADDRESS_STATUS, 32'd0, data, slverr, completed);
      if (!completed || slverr || data !== 32'd1)
        fail($sformatf("%s: read of STATUS completed %0d pslverr %0d data %h", where, completed, slverr, data));
    end
  end
  check_state(32'h8);
endtask
