# Differences over 50 ps between flat timing and the top's sign-off that are not modelling faults, each with its
# reason (make check-correlation, runs/correlation.txt)
mode,corner,check,startpoint,endpoint,reason
