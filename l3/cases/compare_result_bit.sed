# aoa_l3.log
/^BEAT job=3 beat=1 /{s/0$/1/;t;s/.$/0/}
