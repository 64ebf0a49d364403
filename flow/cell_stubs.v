// Port declarations of the kit macros, the clock-gate cell and the tie cells, read by the synthesis front end only
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_64x28 (output [27:0] rd_out, input [5:0] addr_in, input we_in, input [27:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule

(* blackbox *)
module TIEHIx1_ASAP7_75t_L (output H);
endmodule

(* blackbox *)
module TIELOx1_ASAP7_75t_L (output L);
endmodule
