# BAD INPUT
# One pin (awk -v pin=NAME) is left out of the LEF. The name is compared as a string, so bus
# bits such as clu_in_data[0] need no escaping.
$1 == "PIN" && $2 == pin { dropping = 1 }
!dropping { print }
dropping && $1 == "END" && $2 == pin { dropping = 0 }
