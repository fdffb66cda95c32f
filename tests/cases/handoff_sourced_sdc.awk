# Sources the port budget helper again, as the mode's own constraints do.
{ print }
$1 == "current_design" { print "source /opt/signoff/sdc.tcl" }
