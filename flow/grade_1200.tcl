# settings of the 1.2 GHz grade (serpens_cpb_1200), sourced by flow/settings.tcl after the 1.125 GHz
# ones, which they override. The outline, pins, macros and supply straps stay release 1.0's.

# power grid
# each SRAM's current runs along the M6 straps to the two M7 straps over it, up those to the M8
# mesh and on to the M9 pins. At 1.2 GHz that left 1.48% of drop on VSS at the SRAMs against the
# grade's 1.39%. M7 straps at half the pitch shorten the way, and keep M8 and M9, which the top
# may route between, as release 1.0 has them.
set m7_strap_pitch 10.0

# eco
# release 1.0's figure on its final layout, 295.9 ps, where sign-off gives 283.3 ps for the midway
# arrival. The grade's own tree came out 4 to 7 ps earlier.
set port_arrival_target 295.9
