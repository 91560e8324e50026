`timescale 1ns/1ps

module ifu_apb_driver (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int errors = 0;
  bit busy = 1'b0;
  bit abandon = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // one transfer, with waits counting access-phase cycles that have pready low
  // abandon ends the transfer without an answer, as a master does when presetn falls
  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                        output bit slverr, output int waits);
    int limit;
    limit = 4000;
    wait (!busy);
    busy = 1'b1;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1 || abandon)
        break;
      waits++;
      if (waits > limit) begin
        $display("BENCH FAIL apb: no pready for %0h after %0d cycles at %0t", addr, limit, $realtime);
        errors++;
        break;
      end
    end
    rdata = prdata;
    slverr = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    busy = 1'b0;
  endtask

  // transfers with no idle cycle between them, psel held from one access phase into the next setup phase
  task automatic access_chain(input bit writes[$], input bit [11:0] addrs[$], input bit [31:0] wdatas[$],
                              output bit [31:0] rdatas[$], output bit slverrs[$], output int waits[$]);
    int limit;
    int count;
    limit = 4000;
    wait (!busy);
    busy = 1'b1;
    rdatas.delete();
    slverrs.delete();
    waits.delete();
    @(negedge pclk);
    foreach (addrs[position]) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = writes[position];
      paddr = addrs[position];
      pwdata = wdatas[position];
      @(negedge pclk);
      penable = 1'b1;
      count = 0;
      forever begin
        @(posedge pclk);
        if (pready === 1'b1)
          break;
        count++;
        if (count > limit) begin
          $display("BENCH FAIL apb: no pready for %0h after %0d cycles at %0t", addrs[position], limit, $realtime);
          errors++;
          break;
        end
      end
      rdatas.push_back(prdata);
      slverrs.push_back(pslverr);
      waits.push_back(count);
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    busy = 1'b0;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] rdata, output bit slverr);
    int waits;
    access(1'b0, addr, '0, rdata, slverr, waits);
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] wdata, output bit slverr);
    bit [31:0] rdata;
    int waits;
    access(1'b1, addr, wdata, rdata, slverr, waits);
  endtask

endmodule
