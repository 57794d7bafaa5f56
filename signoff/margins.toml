# Release 2.0 keeps release 1.1's margins on both cell Liberty revisions: at
# least +0.2 ns of setup at the slow corner and +0.059 ns of hold at the fast
# one, release 1.1's worst, in every mode.
[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.059
