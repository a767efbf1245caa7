// sync-reset flops become enabled flops with the reset folded into D and, where the reset
// acts regardless of the enable, into the enable as well, so that clockgate can take them

(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0N_ $_SDFFE_PP1N_ $_SDFFE_PN0N_ $_SDFFE_PN1N_" *)
module sdffe_to_dffe (input C, input R, input E, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  wire reset = _TECHMAP_CELLTYPE_[31:24] == "P" ? R : !R;
  wire enable = _TECHMAP_CELLTYPE_[15:8] == "P" ? E : !E;
  wire value = _TECHMAP_CELLTYPE_[23:16] == "1";
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(reset ? value : D), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP1P_ $_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1N_ $_SDFFCE_PN0N_ $_SDFFCE_PN1N_" *)
module sdffce_to_dffe (input C, input R, input E, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  wire reset = _TECHMAP_CELLTYPE_[31:24] == "P" ? R : !R;
  wire enable = _TECHMAP_CELLTYPE_[15:8] == "P" ? E : !E;
  wire value = _TECHMAP_CELLTYPE_[23:16] == "1";
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(reset ? value : D), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PP0_ $_SDFF_PP1_ $_SDFF_PN0_ $_SDFF_PN1_" *)
module sdff_to_dff (input C, input R, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  wire reset = _TECHMAP_CELLTYPE_[23:16] == "P" ? R : !R;
  wire value = _TECHMAP_CELLTYPE_[15:8] == "1";
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(reset ? value : D), .Q(Q));
endmodule
