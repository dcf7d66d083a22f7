`timescale 1ns/1ps
module dfu_reset_tb;

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic [63:0]  ref_tdata = '0;
  logic [32:0]  ref_tuser = '0;
  logic         ref_tvalid = 1'b0;
  logic         ref_tlast = 1'b0;
  logic         ref_tready;
  logic [271:0] fill_tdata = '0;
  logic [1:0]   fill_tdest = '0;
  logic [32:0]  fill_tuser = '0;
  logic         fill_tvalid = 1'b0;
  logic         fill_tlast = 1'b0;
  logic         fill_tready;
  logic [127:0] fused_tdata;
  logic         fused_tvalid;
  logic         fused_tlast;
  logic         fused_tready = 1'b1;
  logic [63:0]  vis_tdata;
  logic [15:0]  vis_tuser;
  logic         vis_tvalid;
  logic         vis_tlast;
  logic         vis_tready = 1'b1;
  logic [255:0] noc_s_data = '0;
  logic         noc_s_valid = 1'b0;
  logic         noc_s_credit;
  logic [255:0] noc_n_data;
  logic         noc_n_valid;
  logic         noc_n_credit = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [26:0]  scan_in = '0;
  logic [26:0]  scan_out;

  dfu_top dut (
    .clk_core     (clk_core),
    .clk_noc      (clk_noc),
    .clk_apb      (clk_apb),
    .rst_core_n   (rst_core_n),
    .rst_apb_n    (rst_apb_n),
    .ref_tdata    (ref_tdata),
    .ref_tuser    (ref_tuser),
    .ref_tvalid   (ref_tvalid),
    .ref_tlast    (ref_tlast),
    .ref_tready   (ref_tready),
    .fill_tdata   (fill_tdata),
    .fill_tdest   (fill_tdest),
    .fill_tuser   (fill_tuser),
    .fill_tvalid  (fill_tvalid),
    .fill_tlast   (fill_tlast),
    .fill_tready  (fill_tready),
    .fused_tdata  (fused_tdata),
    .fused_tvalid (fused_tvalid),
    .fused_tlast  (fused_tlast),
    .fused_tready (fused_tready),
    .vis_tdata    (vis_tdata),
    .vis_tuser    (vis_tuser),
    .vis_tvalid   (vis_tvalid),
    .vis_tlast    (vis_tlast),
    .vis_tready   (vis_tready),
    .noc_s_data   (noc_s_data),
    .noc_s_valid  (noc_s_valid),
    .noc_s_credit (noc_s_credit),
    .noc_n_data   (noc_n_data),
    .noc_n_valid  (noc_n_valid),
    .noc_n_credit (noc_n_credit),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks, mutually asynchronous
  initial begin
    #0.31;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    #0.13;
    forever #0.4545 clk_noc = ~clk_noc;
  end

  initial begin
    #0.77;
    forever #5 clk_apb = ~clk_apb;
  end

  real core_reset_ns = 80.0;
  real apb_reset_ns = 80.0;
  real window_ns = 600.0;
  real read_ns = 300.0;
  real core_release;
  real apb_release;
  integer errors = 0;
  integer samples = 0;
  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;
  logic noc_checking = 1'b0;
  logic read_done = 1'b0;

  task automatic report(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("RESET ERROR at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // start state
  initial begin
    #0.1;
    if (^{ref_tready, fill_tready, fused_tvalid, vis_tvalid, noc_n_valid, noc_s_credit} !== 1'bx) begin
      report("control outputs are known before any clock edge, so the start state is not unknown");
    end
  end

  // resets at their minimum lengths
  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 80.0;
    if (!$value$plusargs("apb_reset_ns=%f", apb_reset_ns)) apb_reset_ns = 80.0;
    $display("rst_core_n low for %0.1f ns, rst_apb_n low for %0.1f ns", core_reset_ns, apb_reset_ns);
    fork
      begin
        #(core_reset_ns);
        core_release = $realtime;
        if (ref_tready !== 1'b0 || fill_tready !== 1'b0) report("a tready is not 0 at the end of the core reset");
        if (fused_tvalid !== 1'b0 || vis_tvalid !== 1'b0) report("a tvalid is not 0 at the end of the core reset");
        rst_core_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        #(apb_reset_ns);
        apb_release = $realtime;
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) report("pready or pslverr is not 0 at the end of the APB reset");
        rst_apb_n = 1'b1;
        apb_checking = 1'b1;
      end
    join
  end

  // core stream controls after reset
  always @(negedge clk_core) begin
    if (core_checking) begin
      samples = samples + 1;
      if (^{ref_tready, fill_tready, fused_tvalid, vis_tvalid} === 1'bx) begin
        report($sformatf("core control unknown: ref_tready %b fill_tready %b fused_tvalid %b vis_tvalid %b",
                         ref_tready, fill_tready, fused_tvalid, vis_tvalid));
      end
      if (fused_tvalid !== 1'b0 || vis_tvalid !== 1'b0) report("a tvalid rose with no input");
    end
  end

  // APB controls after reset; read data must be known when an access ends
  always @(negedge clk_apb) begin
    if (apb_checking) begin
      samples = samples + 1;
      if (^{apb_pready, apb_pslverr} === 1'bx) begin
        report($sformatf("APB control unknown: pready %b pslverr %b", apb_pready, apb_pslverr));
      end
      if (apb_pready === 1'b1 && ^apb_prdata === 1'bx) report($sformatf("prdata unknown at pready: %h", apb_prdata));
    end
  end

  // link outputs known two clk_noc edges after quiet inputs, with no reset
  initial begin
    repeat (2) @(posedge clk_noc);
    #0.1;
    noc_checking = 1'b1;
  end

  always @(negedge clk_noc) begin
    if (noc_checking) begin
      samples = samples + 1;
      if (^{noc_n_valid, noc_s_credit, noc_n_data} === 1'bx) begin
        report($sformatf("link output unknown: noc_n_valid %b noc_s_credit %b", noc_n_valid, noc_s_credit));
      end
    end
  end

  // a STATUS read well after both resets, when the sweep has ended
  initial begin
    integer wait_cycles;
    if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 600.0;
    wait (core_checking && apb_checking);
    #(read_ns);
    @(posedge clk_apb);
    #1;
    apb_paddr = 12'h000;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1 && wait_cycles < 40) begin
      wait_cycles = wait_cycles + 1;
      @(posedge clk_apb);
    end
    if (apb_pready !== 1'b1) begin
      report("STATUS read did not end within 40 clk_apb cycles");
    end else begin
      $display("STATUS read %h, pslverr %b, after %0d wait states", apb_prdata, apb_pslverr, wait_cycles);
      if (apb_pslverr !== 1'b0) report("STATUS read ended with pslverr");
      if (apb_prdata !== 32'h0000_00a0) report($sformatf("STATUS read %h, not 000000a0", apb_prdata));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    read_done = 1'b1;
  end

  initial begin
    wait (core_checking && apb_checking);
    #(window_ns);
    if (!read_done) report("STATUS read had not ended at the end of the window");
    $display("%0d samples after reset, %0d errors", samples, errors);
    if (errors == 0 && samples > 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
