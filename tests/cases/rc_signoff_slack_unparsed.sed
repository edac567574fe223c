# The 1.1 GHz tile run's worst setup slack of func at SS, which is no figure
# File: timing/func/SS/sta.tsv
# Expected: FAIL rc_correlation: 1.1 GHz: worst max slack 'n/a' in .* is no figure
s/^worst\tmax\t.*/worst\tmax\tn\/a/
