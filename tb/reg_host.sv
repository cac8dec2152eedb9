// Register-port host for the testbench: four-phase accesses and port checks
`timescale 1ns / 1ps

module reg_host
  import frp_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  bit monitor_on;
  bit busy;
  bit pending_read;
  int timeout_cycles;
  realtime request_time;
  realtime ack_time;
  realtime ack_rise_time;
  realtime last_latency;
  realtime core_reset_time;
  realtime clock_rise_time;
  realtime clock_period;
  int accesses;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    monitor_on = 1'b0;
    busy = 1'b0;
    pending_read = 1'b0;
    timeout_cycles = 4000;
    accesses = 0;
    request_time = 0;
    ack_time = 0;
    ack_rise_time = 0;
    last_latency = 0;
    core_reset_time = 0;
    clock_rise_time = 0;
    clock_period = 0;
  end

  // Port checks
  always @(posedge reg_clk) begin
    clock_period = $realtime - clock_rise_time;
    clock_rise_time = $realtime;
  end

  always @(negedge core_rst_n) core_reset_time = $realtime;

  // The register side may not have seen a core reset yet in the first three reg_clk cycles after it starts
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (monitor_on) begin
      check(core_rst_n === 1'b1 || $realtime <= core_reset_time + 3.0 * clock_period + 0.01,
            $sformatf("reg_ack rose %0.1f ns after the core reset started, with the core still in reset", $realtime - core_reset_time));
      check(reg_req === 1'b1, "reg_ack rose without a request");
    end
  end

  always @(negedge reg_ack) begin
    if (monitor_on && reg_rst_n) begin
      check(reg_req === 1'b0, "reg_ack fell while the request was still high");
    end
  end

  always @(negedge reg_clk) begin
    if (monitor_on && reg_rst_n && !(reg_ack && pending_read)) begin
      if (reg_rdata !== 32'h0) begin
        check(1'b0, $sformatf("reg_rdata is %h outside a read's acknowledge", reg_rdata));
      end
    end
  end

  // Exclusive use by one test process at a time
  task automatic claim();
    while (busy) @(negedge reg_clk);
    busy = 1'b1;
  endtask

  task automatic give_back();
    busy = 1'b0;
  endtask

  // Raise a request at the next falling edge
  task automatic request(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge reg_clk);
    request_now(write, address, data);
  endtask

  // Raise a request at once (for an access in the first cycle after a reset)
  function automatic void request_now(bit write, logic [15:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random_next();
    reg_req = 1'b1;
    pending_read = !write;
    request_time = $realtime;
  endfunction

  // Wait until reg_ack is seen high; returns 0 on a time-out
  task automatic wait_ack(output logic [31:0] data, output bit ok, input int limit = 0);
    int cycles;
    cycles = 0;
    ok = 1'b0;
    data = '0;
    if (limit == 0) limit = timeout_cycles;
    while (cycles < limit) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        ok = 1'b1;
        data = reg_rdata;
        ack_time = $realtime;
        last_latency = ack_time - request_time;
        return;
      end
      cycles++;
    end
  endtask

  // Lower the request and wait for reg_ack to fall
  task automatic finish();
    int cycles;
    reg_req = 1'b0;
    reg_wdata = random_next();
    cycles = 0;
    while (reg_ack === 1'b1 && cycles < timeout_cycles) begin
      @(negedge reg_clk);
      cycles++;
    end
    check(reg_ack === 1'b0, "reg_ack did not fall after the request fell");
    pending_read = 1'b0;
  endtask

  // Drop the request at once, as a host does when its port is reset
  function automatic void abandon();
    reg_req = 1'b0;
    pending_read = 1'b0;
  endfunction

  // One process runs every access that the tasks below ask for, so that each call, which the
  // simulator inlines, stays small
  bit command_go;
  bit command_done;
  bit command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic [31:0] command_result;

  initial begin
    command_go = 1'b0;
    command_done = 1'b0;
  end

  always begin
    bit ok;
    wait (command_go);
    command_go = 1'b0;
    request(command_write, command_address, command_data);
    wait_ack(command_result, ok);
    check(ok, $sformatf("%s of %h was never acknowledged", command_write ? "write" : "read", command_address));
    finish();
    accesses++;
    command_done = 1'b1;
  end

  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    claim();
    command_write = write;
    command_address = address;
    command_data = wdata;
    command_done = 1'b0;
    command_go = 1'b1;
    wait (command_done);
    rdata = command_result;
    give_back();
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic read_check(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read(address, data);
    check(data === expected, $sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

endmodule
