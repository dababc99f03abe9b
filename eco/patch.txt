# Functional patch of release 1.2 on the routed netlist of release 1.1. Each
# line names cells and nets of that netlist. A spare is taken from the free
# group nearest to the cells that it joins, within 150 um.

# QUIESCE REFUSAL
# The a22oi computes the refusals of a QUIESCE change. Its B term took
# "set while COMMIT_BUSY" from hwdata[8] and now takes "clear while
# COMMIT_BUSY" from the complement of hwdata[8].
rewire u_ahb._0303_ B2 net17597

# COMMIT THROUGH A QUIESCE
# The nor4 gives the wait state's exit. Its C input is the core's quiesce.
tie u_core_control._3710_ C

# CFG_NEEDED ONLY FROM A LANDING ON A READY CORE
# B1 of the o21ai is "not landed". It becomes "not landed or not core_ready".
spare landed_ready mux near=u_core_control._3995_ S=_4465_ A0=u_core_control._0673_ A1=u_core_control._1644_
rewire u_core_control._3995_ B1 @landed_ready

# INTERFACE VERSION 2
# PARAMS is read at data_word 0x085: register block (_5016_ low) and word 5
# (_4822_ low). Bit 8 falls by forcing the nor2's B high; bit 9 rises by
# forcing the nand2's B input to the complement of read_phase.
spare params_word nor near=_6992_,_6796_ A=_5016_ B=_4822_
spare version_8 mux near=_8223_ S=@params_word A0=_6235_ A1=@params_word
rewire _8223_ B @version_8
spare version_9 mux near=_8318_ S=@params_word A0=_5325_ A1=_4787_
rewire _8318_ B @version_9

# APPLY LINE OF A COMMIT ENDED BY QUIESCE
# The a21o enables the apply line on "cfg_apply with the streams stopped";
# its A2 becomes "cfg_apply or waiting for the apply line". The wait flag
# is held only while the streams are accepted.
spare apply_or_wait mux near=u_core_control._3727_ S=_3743_ A0=u_core_control.apply_line_wait A1=_3743_
rewire u_core_control._3727_ A2 @apply_or_wait
spare wait_accepted mux near=u_core_control.apply_line_wait$_DFFE_PN0P_ S=_3745_ A1=u_core_control._0356_
rewire u_core_control.apply_line_wait$_DFFE_PN0P_ D @wait_accepted
