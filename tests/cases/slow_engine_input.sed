# BAD INPUT
# A top wire brings 726.2 ps of slew to a hold buffer behind an engine input, as in run r15.
s/^slew_violations 0$/slew_violations 1 -406.2 u_engine_nw\/hold3511\/A/
