# Trial: a spare buffer ahead of the scan input of the write buffer's
# beats_written[3], whose shift path from in_beat[150] is the top's thinnest
# hold at FF in release 2.4's sign-off (+8.1 ps)
set register {u_hub.u_write_buffer.beats_written[3]$_SDFF_PP0_}
watch_pin $register/SI
set buffer [nearest_spare buf $register]

create_net eco_beats_written_3_si
connect_pin $buffer A [pin_net $register SI]
connect_pin $buffer Y eco_beats_written_3_si
connect_pin $register SI eco_beats_written_3_si
