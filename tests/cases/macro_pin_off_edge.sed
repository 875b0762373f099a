# clk0 of the 1 KB macro moved 10 um in from its south edge
s/^\( *RECT  29\.24\) 0\.0 \(29\.62\) 1\.06 ;/\1 10.0 \2 11.06 ;/
