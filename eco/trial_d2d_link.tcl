# Trial: a spare buffer ahead of the scan input of the read queue's
# head0[57], whose shift path from held[0] is the partition's thinnest hold
# at FF in release 2.4's sign-off (+9.1 ps)
set register {u_read_queue.head0[57]$_DFF_P_}
watch_pin $register/SI
set buffer [nearest_spare buf $register]

create_net eco_head0_57_si
connect_pin $buffer A [pin_net $register SI]
connect_pin $buffer Y eco_head0_57_si
connect_pin $register SI eco_head0_57_si
