# Takes the scan input of the first chained flop off its net, which breaks one chain.
!done && /^NETS / { in_nets = 1 }
in_nets && !done && / SI \)/ {
  sub(/\( [^ ]+ SI \) /, "")
  done = 1
}
{ print }
