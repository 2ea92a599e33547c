set "::so::activity(clk)" {2.4e+08 0.5}
set "::so::activity(first_q.Q)" {1e+06 0.5}
set "::so::activity(second_q.Q)" {1e+06 0.5}
