# merge/results.hex
3{s/0$/1/;t;s/.$/0/}
