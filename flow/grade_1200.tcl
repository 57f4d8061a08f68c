# settings of the 1.2 GHz grade (serpens_cpb_1200), sourced by flow/settings.tcl after the 1.125 GHz
# ones, which they override. The outline, pins, macros and supply straps stay release 1.0's.
