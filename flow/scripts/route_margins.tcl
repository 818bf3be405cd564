# Repair margins at global route
# After extraction one placement buffer's 115 loads reached 0.328 ns of slew at FF against 0.32 ns, and five write
# data inputs of the staging macros missed hold at FF by up to 3.2 ps, where global-route parasitics had shown them
# met (run R2). Repair here keeps 10% of slew and 15 ps of hold in hand. The tree's repair keeps its 10 ps.
set ::env(SLEW_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 15
