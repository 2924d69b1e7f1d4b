// Register polarity for the kit's flops, which have only an inverted output.
// Each register stores the complement of its input, so the inverter lands on
// the D side where ABC folds it into the driving logic, and the register's
// QN pin drives the named signal directly.
(* techmap_celltype = "$_DFF_P_" *)
module dff_polarity (input D, input C, output Q);
  wire stored;
  \$_DFF_P_ register (.D(~D), .C(C), .Q(stored));
  assign Q = ~stored;
endmodule
