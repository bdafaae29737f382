# BAD INPUT
# The obstruction of one layer (awk -v layer=M5) is left out of the LEF, as if the layer were
# open to the top's routing over the engine.
$1 == "OBS" { obstruction = 1 }
obstruction && $1 == "LAYER" { dropping = ($2 == layer) }
obstruction && $1 == "END" { obstruction = 0; dropping = 0 }
!dropping { print }
