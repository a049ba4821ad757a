// Simulation model of the kit's analog pad, sg13g2_IOPadAnalog, for the
// gate-level runs of sign-off (its [sim] models entry).
//
// The pad carries the PLL's analog supply (AVDD, AVSS) from the bond pad to
// the PLL. That supply holds no logic value, and no digital net is joined to
// either pin: the RTL leaves both open, and the layout joins the pad pin only
// to the avdd or avss supply net. The kit's model joins pad and padres by two
// continuous assignments, one each way, which a cycle-based simulator reads as
// a loop once the pad pin is on a net. This model keeps the ports and drives
// neither of them.
module sg13g2_IOPadAnalog (iovdd, iovss, vdd, vss, pad, padres);
    inout iovdd;
    inout iovss;
    inout vdd;
    inout vss;
    inout pad;
    inout padres;
endmodule
