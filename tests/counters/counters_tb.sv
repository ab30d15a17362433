// ----------------------------------------------------------------------
// counters_tb.sv    Saturating counters of a link and of the table
// ----------------------------------------------------------------------
// Each 16-bit counter of one link's registers (DROP2, DROP3, ECC_SEC,
// ECC_DED and, with FAILOVER defined, REDIRECTS) and the table's TBL_SEC
// and TBL_DED are counted from zero to saturation and past it, as the
// interface specifies: 16 bits, saturating, cleared by any write. Every
// offset of the link is read at each count whose bits are all ones below
// one bit, and at each power of two, so each bit of each counter is seen
// at 1 and at 0 in the read word; the other counters must keep their
// values meanwhile.

module counters_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcr_pkg::*;

  localparam realtime CLK_PERIOD = 0.943ns;

`ifdef FAILOVER
  localparam int COUNTERS = 5;
`else
  localparam int COUNTERS = 4;
`endif
  localparam logic [3:0] OFFSET[5] = '{4'h2, 4'h3, 4'h4, 4'h5, 4'h9};
  localparam string      NAME[5]   = '{"DROP2", "DROP3", "ECC_SEC", "ECC_DED", "REDIRECTS"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;

  int errors = 0;

  task automatic error(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // ====================================================================
  // One link's registers
  // ====================================================================

  logic [4:0]             occupancy [CLASSES];
  logic [CLASSES-1:0]     full;
  logic                   drop = 1'b0;
  logic [1:0]             drop_class = 2'd0;
  logic                   redirect = 1'b0;
  logic                   single_event = 1'b0;
  logic                   double_event = 1'b0;
  logic                   reg_select = 1'b0;
  logic                   reg_write = 1'b0;
  logic [3:0]             reg_offset = 4'h0;
  logic [RING_DATA_W-1:0] reg_wdata = '0;
  logic [RING_DATA_W-1:0] reg_rdata;

  mcr_link_regs u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .occupancy    (occupancy),
    .full         (full),
    .drop         (drop),
    .drop_class   (drop_class),
`ifdef FAILOVER
    .redirect     (redirect),
`endif
    .single_event (single_event),
    .double_event (double_event),
    .reg_select   (reg_select),
    .reg_write    (reg_write),
    .reg_offset   (reg_offset),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  // Occupancy inputs at distinct values, read back at OCCUPANCY
  initial
    for (int c = 0; c < CLASSES; c++)
      occupancy[c] = 5'(3 + 5 * c);

  int expected [5];

  // The word that each offset must read
  function automatic logic [31:0] link_word(logic [3:0] offset);
    logic [31:0] word = '0;
    if (offset == 4'h0)
      return 32'h0a0a_0a0a;
    if (offset == 4'h1) begin
      for (int c = 0; c < CLASSES; c++) word[8*c +: 8] = 8'(3 + 5 * c);
      return word;
    end
    for (int k = 0; k < COUNTERS; k++)
      if (offset == OFFSET[k]) return 32'(expected[k]);
    return '0;
  endfunction

  // Reads within 0.16 ns of a falling edge, with no event pending
  task automatic read_every_offset(string when);
    for (int o = 0; o < 16; o++) begin
      reg_offset = 4'(o);
      #0.01ns;
      if (reg_rdata !== link_word(4'(o)))
        error($sformatf("link offset 0x%0h reads 0x%08h %s, 0x%08h expected",
                        o, reg_rdata, when, link_word(4'(o))));
    end
  endtask

  // One event of counter k in the coming cycle
  task automatic link_event(int k, logic on);
    drop         = on && (k == 0 || k == 1);
    drop_class   = (k == 1) ? 2'd3 : 2'd2;
    single_event = on && k == 2;
    double_event = on && k == 3;
    redirect     = on && k == 4;
  endtask

  task automatic link_clear(int k);
    @(negedge clk);
    reg_select = 1'b1;
    reg_write  = 1'b1;
    reg_offset = OFFSET[k];
    reg_wdata  = (k % 2) ? 32'hffff_ffff : 32'h0000_0001;
    @(negedge clk);
    reg_select = 1'b0;
    reg_write  = 1'b0;
    expected[k] = 0;
  endtask

  // A count whose read is checked: each 2^b - 1 and each 2^b
  function automatic bit checkpoint(int value);
    return value == 65535 || (value & (value - 1)) == 0 || ((value + 1) & value) == 0;
  endfunction

  task automatic count_link(int k);
    link_clear(k);
    read_every_offset($sformatf("after %s's clear", NAME[k]));
    for (int n = 1; n <= 65535 + 40; n++) begin
      @(negedge clk);
      link_event(k, 1'b1);
      @(negedge clk);
      link_event(k, 1'b0);
      if (expected[k] < 65535) expected[k]++;
      if (checkpoint(n) || n == 65534 || n == 65535 + 40)
        read_every_offset($sformatf("after %0d events of %s", n, NAME[k]));
    end
    // A clear while the counter is saturated
    link_clear(k);
    read_every_offset($sformatf("after %s's clear at saturation", NAME[k]));
    @(negedge clk);
    link_event(k, 1'b1);
    @(negedge clk);
    link_event(k, 1'b0);
    expected[k] = 1;
    read_every_offset($sformatf("after one event of %s from zero", NAME[k]));
  endtask

  // Lossless classes are never dropped, so a drop of class 0 or 1 counts
  // in neither drop counter
  task automatic lossless_drops();
    for (int c = 0; c < 2; c++) begin
      @(negedge clk);
      drop       = 1'b1;
      drop_class = 2'(c);
      @(negedge clk);
      drop       = 1'b0;
    end
    read_every_offset("after drops of classes 0 and 1");
  endtask

  // ====================================================================
  // Table counters of the top's registers
  // ====================================================================

  logic                    t_request = 1'b0;
  logic                    t_write = 1'b0;
  logic [RING_ADDR_W-1:0]  t_addr = '0;
  logic [RING_DATA_W-1:0]  t_wdata = '0;
  logic                    t_done;
  logic [RING_DATA_W-1:0]  t_rdata;
  logic                    t_pending;
  logic                    t_prepare;
  logic                    t_take;
  logic                    t_table_write;
  logic [GROUP_W-1:0]      t_group;
  logic                    t_half;
  logic [TABLE_DATA_W-1:0] t_low;
  logic [TABLE_DATA_W-1:0] t_high;
  logic [TABLE_DATA_W-1:0] t_flip_low;
  logic [TABLE_DATA_W-1:0] t_flip_high;
  logic [1:0]              t_single = 2'b00;
  logic [1:0]              t_double = 2'b00;
  logic [CODE_W-1:0]       t_code_flip;

  mcr_top_regs u_top (
    .clk                 (clk),
    .spine_clk           (clk),
    .rst_n               (rst_n),
    .reg_request         (t_request),
    .reg_write           (t_write),
    .reg_addr            (t_addr),
    .reg_wdata           (t_wdata),
    .reg_done            (t_done),
    .reg_rdata           (t_rdata),
    .pending             (t_pending),
    .table_prepare       (t_prepare),
    .table_take          (t_take),
    .table_write         (t_table_write),
    .table_group         (t_group),
    .table_half          (t_half),
    .table_low           (t_low),
    .table_high          (t_high),
    .table_flip_low      (t_flip_low),
    .table_flip_high     (t_flip_high),
    .table_read_valid    (1'b0),
    .table_read_data     ('0),
    .table_single_errors (t_single),
    .table_double_errors (t_double),
    .code_flip           (t_code_flip),
    .code_flip_used      (1'b0),
    .cell_granted        (1'b0)
  );

  localparam logic [15:0] TBL_ADDR[2] = '{16'h2002, 16'h2003};
  localparam string       TBL_NAME[2] = '{"TBL_SEC", "TBL_DED"};

  int tbl_expected [2];

  task automatic top_access(logic write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk);
    t_request = 1'b1;
    t_write   = write;
    t_addr    = addr;
    t_wdata   = data;
    @(negedge clk);
    t_request = 1'b0;
    while (!t_done && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!t_done) error($sformatf("top register 0x%04h: no done in 20 cycles", addr));
    rdata = t_rdata;
  endtask

  task automatic read_table_counters(string when);
    logic [31:0] rdata;
    for (int k = 0; k < 2; k++) begin
      top_access(1'b0, TBL_ADDR[k], '0, rdata);
      if (rdata !== 32'(tbl_expected[k]))
        error($sformatf("%s reads 0x%08h %s, 0x%08h expected", TBL_NAME[k], rdata, when, tbl_expected[k]));
    end
  endtask

  // Events of counter k in one cycle, one from each table half
  task automatic table_events(int k, logic [1:0] halves);
    @(negedge clk);
    if (k == 0) t_single = halves;
    else        t_double = halves;
    @(negedge clk);
    t_single = 2'b00;
    t_double = 2'b00;
    tbl_expected[k] += $countones(halves);
    if (tbl_expected[k] > 65535) tbl_expected[k] = 65535;
  endtask

  task automatic count_table(int k);
    logic [31:0] rdata;
    top_access(1'b1, TBL_ADDR[k], 32'h0000_0001, rdata);
    tbl_expected[k] = 0;
    read_table_counters($sformatf("after %s's clear", TBL_NAME[k]));
    // Single events up to each checkpoint below 256, then pairs
    for (int n = 1; n <= 255; n++) begin
      table_events(k, n % 2 ? 2'b01 : 2'b10);
      if (checkpoint(tbl_expected[k])) read_table_counters($sformatf("at %0d events", tbl_expected[k]));
    end
    while (tbl_expected[k] < 65533) begin
      table_events(k, 2'b11);
      if (checkpoint(tbl_expected[k]) || checkpoint(tbl_expected[k] - 1))
        read_table_counters($sformatf("at %0d events", tbl_expected[k]));
    end
    // 65,533 + 2 reaches 65,535 exactly; 65,535 + 1 and + 2 stay there
    table_events(k, 2'b11);
    read_table_counters("at 65,535 events from a pair");
    table_events(k, 2'b01);
    read_table_counters("after one event at saturation");
    table_events(k, 2'b11);
    read_table_counters("after two events at saturation");
    // From 65,534, a pair would carry out of 16 bits
    top_access(1'b1, TBL_ADDR[k], 32'hffff_ffff, rdata);
    tbl_expected[k] = 0;
    read_table_counters($sformatf("after %s's clear at saturation", TBL_NAME[k]));
    while (tbl_expected[k] < 65534) table_events(k, 2'b11);
    read_table_counters("at 65,534 events");
    table_events(k, 2'b11);
    read_table_counters("after a pair at 65,534");
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    read_every_offset("after reset");
    read_table_counters("after reset");
    for (int k = 0; k < COUNTERS; k++) count_link(k);
    lossless_drops();
    for (int k = 0; k < 2; k++) count_table(k);
    $display("counters: %0d link counters and 2 table counters counted past saturation, %0d errors",
             COUNTERS, errors);
    if (errors == 0) $display("COUNTERS PASS");
    else             $display("COUNTERS FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("COUNTERS FAIL: time-out");
    $finish;
  end

endmodule
