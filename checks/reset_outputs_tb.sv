// Resets the top with every input low and checks that no control output or status bit is unknown.
`timescale 1ns/1ps

module reset_outputs_tb;

  localparam realtime CORE_HALF_PERIOD = 0.5555;
  localparam realtime APB_HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 64;        // core cycles, about seven APB cycles
  localparam int WATCH_CYCLES = 512;
  localparam int READ_WAIT_LIMIT = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [7:0]   fft_valid = '0;
  logic [7:0]   fft_sop = '0;
  logic [255:0] fft_data = '0;
  logic         pilot_ref_valid = 1'b0;
  logic [2:0]   pilot_ref_partition = '0;
  logic [3:0]   pilot_ref_index = '0;
  logic [31:0]  pilot_ref_data = '0;
  logic         sig_valid = 1'b0;
  logic [3:0]   sig_field = '0;
  logic [15:0]  sig_value = '0;
  logic         sig_done = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [3:0]   eq_valid;
  wire  [3:0]   eq_sop;
  wire  [3:0]   eq_eop;
  wire  [511:0] eq_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  ternion_rud dut (.*);

  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(APB_HALF_PERIOD) pclk = ~pclk;

  int checks = 0;
  int unknown = 0;
  string first = "";

  function automatic void expect_known(input string name, input logic [31:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (first == "") begin
        first = $sformatf("%s = %b at %0t", name, value, $time);
      end
    end
  endfunction

  // CONTROL OUTPUTS
  // Watched on every core cycle from the release of reset.
  bit watching = 0;

  always @(negedge clk) begin
    if (watching) begin
      expect_known("eq_valid", 32'(eq_valid));
      expect_known("eq_sop", 32'(eq_sop));
      expect_known("eq_eop", 32'(eq_eop));
      expect_known("apb_pready", 32'(apb_pready));
      expect_known("apb_pslverr", 32'(apb_pslverr));
    end
  end

  // STATUS REGISTERS
  task automatic read_register(input logic [11:0] address, input string name);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < READ_WAIT_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    checks++;
    if (apb_pready !== 1'b1) begin
      unknown++;
      if (first == "") begin
        first = $sformatf("no apb_pready for %s after %0d cycles", name, waits);
      end
    end
    expect_known(name, apb_prdata);
    expect_known({name, " apb_pslverr"}, 32'(apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1;
    repeat (WATCH_CYCLES) @(posedge clk);
    read_register(12'h000, "ID");
    read_register(12'h004, "STATUS");
    read_register(12'h008, "EVENTS");
    read_register(12'h00C, "PARTITION_STATUS");
    read_register(12'h020, "LOOP_STATE");
    repeat (8) @(posedge clk);
    watching = 0;
    if (unknown || !checks) begin
      $display("FAIL reset outputs: %0d of %0d samples unknown, first %s", unknown, checks, first);
      $fatal(1, "unknown outputs after reset");
    end
    $display("PASS reset outputs: %0d samples of the control outputs and five status reads, none unknown", checks);
    $finish;
  end

endmodule
