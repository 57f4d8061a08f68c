# the layout times scan_en like a data input, which gives it a buffer tree and the shift paths hold repair
set ::scan_en_free 1
source constraints/func.sdc
