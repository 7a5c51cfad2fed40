// Clock gate cell as a box
(* blackbox *)
module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);
endmodule
