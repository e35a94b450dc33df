# Metal-only edits for the ECO stage, one a line, empty for the frozen design:
#   net NAME
#   connect INSTANCE PIN NET
#   disconnect INSTANCE PIN
