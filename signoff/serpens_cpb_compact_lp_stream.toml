# release 3.0's power while clusters stream: the workload's cycles 17 to 656, from the first return
# beat to the twelfth cluster's last leaf beat (run record Release 3.0 baseline). Only the power
# check is run from it (make stream-power); the level's own configuration has no window.
include = "signoff/serpens_cpb_compact_lp.toml"
name = "serpens_cpb_compact_lp_stream"

[power]
from_ns = 15.1
to_ns = 583.2
