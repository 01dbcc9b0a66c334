/ \\\?east_\(result\[[0-9]*\]\|valid\)\$_/,/;/ s/\.QN([^)]*)/.QN()/
