// Project models of the kit cells in the RTL

// These models also replace the generated ones of the same names in netlist simulations.

`timescale 1ns/1ps

// Clock gate with test enable
// An unknown CLK makes the enable latch unknown unless its input equals the stored value. An unknown
// enable or clock then reaches GCLK instead of reading as 0 or 1.
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable_latch;
  wire enable_next = ENA | SE;

  always @(CLK or enable_next) begin
    if (CLK === 1'b0)
      enable_latch = enable_next;
    else if (CLK !== 1'b1 && enable_latch !== enable_next)
      enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Inverter
module INVx2_ASAP7_75t_L (A, Y);
  input A;
  output Y;

  assign Y = ~A;
endmodule

// AND-OR, the root clock mux of the top
module AO22x2_ASAP7_75t_L (A1, A2, B1, B2, Y);
  input A1;
  input A2;
  input B1;
  input B2;
  output Y;

  assign Y = (A1 & A2) | (B1 & B2);
endmodule
