# group	pattern on register names
state and result	^u_move_ctrl\.g_context\\\[\d+\\\]\.(state_q|result_q)
guard	^u_move_ctrl\.g_context\\\[\d+\\\]\.guard_q
switch flag	^u_move_ctrl\.g_context\\\[\d+\\\]\.switch_seen_q
MISMATCHES	^u_move_ctrl\.g_context\\\[\d+\\\]\.mismatches_q
offset load	^u_move_ctrl\.load_(valid|move|offset)_q
events	^u_move_ctrl\.events_q
lanes of the new slots	^u_move_ctrl\.engine_lanes?_q
