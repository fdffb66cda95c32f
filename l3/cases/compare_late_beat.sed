# aoa_l3.log
/^BEAT job=5 beat=2 /s/offset=\([0-9]*\)/offset=1\1/
