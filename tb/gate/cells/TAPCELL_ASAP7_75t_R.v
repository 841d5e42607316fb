// Well tap

// The kit has no simulation model of its tap cell, which has no signal pins.
module TAPCELL_ASAP7_75t_R ();
endmodule
