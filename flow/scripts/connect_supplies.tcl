# Cells added by the step get their supplies.
global_connect
