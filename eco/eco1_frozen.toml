# Placeholder until the plan of the repaired release is written (make eco1-frozen).
[frozen]
except = [
]
