# Moves e_job_tdata[5] 0.192 um north in the abstract, so that it no longer meets w_job_tdata[5].
$1 == "PIN" && $2 == "e_job_tdata[5]" { moving = 1 }
moving && $1 == "RECT" {
  $3 = sprintf("%.3f", $3 + 0.192)
  $5 = sprintf("%.3f", $5 + 0.192)
  $0 = "        " $0
}
moving && $1 == "END" && $2 == "e_job_tdata[5]" { moving = 0 }
{ print }
