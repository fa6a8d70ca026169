# Rehearsal of a metal-only change on the closed slice: spare cells of two islands take the place of
# a delay fix, with no change of logic, so that the rewiring, routing and frozen base layers can be
# judged against the closed slice. Island 9 stands in the accumulator, island 18 in the grower.

# the buffer of island 9 ahead of a data input of the accumulator's operand register
net metal_buffer_9
connect spare_9_bufx2_0 A _15721_
connect spare_9_bufx2_0 Y metal_buffer_9
connect u_accum.stage1_operand\[20\]$_DFF_P_ D metal_buffer_9

# the two inverters of island 18 in a row ahead of a data input of the grower's frontier register
net metal_invert_18a
net metal_invert_18b
connect spare_18_invx1_0 A _10460_
connect spare_18_invx1_0 Y metal_invert_18a
connect spare_18_invx1_1 A metal_invert_18a
connect spare_18_invx1_1 Y metal_invert_18b
connect u_grower.frontier_word\[34\]\[2\]$_DFF_P_ D metal_invert_18b
