# settings of the 1.2 GHz grade (serpens_cpb_1200), sourced by flow/settings.tcl after the 1.125 GHz
# ones, which they override. The outline, pins, macros and supply straps stay release 1.0's.

# power grid
# each SRAM's current climbs the two M7 straps over it and runs along M8 to the M9 pins. At 1.2 GHz
# that left 1.48% of drop on VSS at the SRAMs against the grade's 1.39%. M8 straps at half the
# pitch shorten both runs and take no signal track, since signals stop at M7.
set m8_strap_pitch 10.0

# eco
# release 1.0's figure on its final layout, 295.9 ps, where sign-off gives 283.3 ps for the midway
# arrival. The grade's own tree came out 4 to 7 ps earlier.
set port_arrival_target 295.9
