# Leaves the scan input of one flop unconnected, which cuts its chain in two.
/\.SI\(/ && ++scan_inputs == 8000 {
  sub(/\.SI\([^)]*\)/, ".SI()")
}
{ print }
