# Moves the registers of the covariance unit, a large share of its cell area, 100 um east and out
# of its band. Its other cells stay, so the unit keeps its region and its spare clusters.
/^UNITS DISTANCE MICRONS / { dbu = $4 }
/^ *- u_covar\.[^ ]* SDF[^ ]* .*\+ PLACED \(/ {
  match($0, /\( [0-9-]+ [0-9-]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ")
  $0 = substr($0, 1, RSTART - 1) "( " (xy[1] + 100 * dbu) " " xy[2] " )" substr($0, RSTART + RLENGTH)
}
{ print }
