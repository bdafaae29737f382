# BAD INPUT
# Every shape of one pin (awk -v pin=NAME -v dy=UM) moves north by dy, for example one M4
# track of 0.048 um, while the database and the GDS keep it in place.
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" { $3 = sprintf("%.3f", $3 + dy); $5 = sprintf("%.3f", $5 + dy) }
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }
