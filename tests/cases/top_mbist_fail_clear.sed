s/^      mbist_fail <= |bist_fail_q;$/      mbist_fail <= |bist_fail_q \&\& !bist_clear;/
