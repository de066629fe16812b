# ==============================================================================
# metal_connections.tcl    full_off on spare cells, as connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Spare cells, each the free one of its kind nearest the cells named
# ------------------------------------------------------------------------------

# A copy's MUX2 is taken first, since a cluster holds one, and its
# flip-flop from the same cluster.
#     role           kind   near                                                     register
spare shadow_load    mux2   {u_config.shadow[2]$_DFFE_PP0P_ u_cdc_fifo.read_data[12]$_DFF_P_}
spare shadow         dff    {shadow_load}                                            u_config.shadow_full_off
spare frame_load     mux2   {u_control.in_config[2]$_DFF_PP0_}
spare frame          dff    {frame_load}                                             u_control.frame_full_off
spare emit_load      mux2   {u_control.emit_config[0]$_DFFE_PP0P_}
spare emit           dff    {emit_load}                                              u_control.emit_full_off
spare out_frame      mux2   {u_control.out_config[0]$_DFFE_PP0P_}
spare out            dff    {out_frame}                                              u_control.out_full_off
spare out_emit       mux2   {out}
spare recon_load     mux2   {u_reconstruct.valid_stage[1]$_DFF_PP0_ u_reconstruct.sof_1$_DFFE_PP_}
spare recon          dff    {recon_load}                                             u_reconstruct.recon_full_off
spare recon_enable   nand2  {recon}
spare test_gate      nor2   {recon}
spare select_0       nor2   {u_reconstruct.u_extrapolate.out_full[0]$_DFFE_PP_}
spare select_1       nor2   {u_reconstruct.u_extrapolate.out_full[1]$_DFFE_PP_}
spare select_2       nor2   {u_reconstruct.u_extrapolate.out_full[2]$_DFFE_PP_}
spare select_3       nor2   {u_reconstruct.u_extrapolate.out_full[3]$_DFFE_PP_}
spare select_1_n     inv    {select_1}

# The wire from the output copy to the reconstruction copy, about 2.7 mm,
# is driven by the output copy's own cluster and then by the band's
# clusters at quarter points along the way.
spare_chain wire     buf8   out recon 4

# ------------------------------------------------------------------------------
# Shadow register, loaded when a packet is accepted
# ------------------------------------------------------------------------------

# The enable nets below were found by simulating the load logic of desat
# bit 0 of each copy in this netlist. A net in the comment's polarity
# selects the new value.

#       cell           pin      source
connect shadow_load    A0       spare shadow Q
connect shadow_load    A1       cell  {u_cdc_fifo.read_data[12]$_DFF_P_} Q
connect shadow_load    S        net   net19052
connect shadow         D        spare shadow_load X
connect shadow         RESET_B  reset

# ------------------------------------------------------------------------------
# Frame copy, loaded at the input start of frame
# ------------------------------------------------------------------------------

connect frame_load     A0       spare frame Q
connect frame_load     A1       spare shadow Q
connect frame_load     S        net   _035367_
connect frame          D        spare frame_load X
connect frame          RESET_B  reset

# ------------------------------------------------------------------------------
# Emission copy, loaded when an emission starts
# ------------------------------------------------------------------------------

connect emit_load      A0       spare emit Q
connect emit_load      A1       spare frame Q
connect emit_load      S        net   net21546
connect emit           D        spare emit_load X
connect emit           RESET_B  reset

# ------------------------------------------------------------------------------
# Output copy: the frame's value, else the emission's, else its own
# ------------------------------------------------------------------------------

connect out_emit       A0       spare out Q
connect out_emit       A1       spare emit Q
connect out_emit       S        net   _068927_
connect out_frame      A0       spare out_emit X
connect out_frame      A1       spare frame Q
connect out_frame      S        net   net20790
connect out            D        spare out_frame X
connect out            RESET_B  reset

# ------------------------------------------------------------------------------
# Wire to the reconstruction stage
# ------------------------------------------------------------------------------

connect wire_0         A        spare out Q
connect wire_1         A        spare wire_0 X
connect wire_2         A        spare wire_1 X
connect wire_3         A        spare wire_2 X

# ------------------------------------------------------------------------------
# Reconstruction copy, loaded as output row 0 enters stage 2
# ------------------------------------------------------------------------------

connect recon_enable   A        cell  {u_reconstruct.valid_stage[1]$_DFF_PP0_} Q
connect recon_enable   B        cell  {u_reconstruct.sof_1$_DFFE_PP_} Q
connect recon_load     A0       spare wire_3 X
connect recon_load     A1       spare recon Q
connect recon_load     S        spare recon_enable Y
connect recon          D        spare recon_load X
connect recon          RESET_B  reset

# ------------------------------------------------------------------------------
# Test-mode gate and the four fully clipped selects
# ------------------------------------------------------------------------------

connect test_gate      A        spare recon Q_N
connect test_gate      B        test_mode

connect select_0       A        cell  {u_reconstruct.u_extrapolate.out_full[0]$_DFFE_PP_} Q_N
connect select_0       B        spare test_gate Y
connect select_1       A        cell  {u_reconstruct.u_extrapolate.out_full[1]$_DFFE_PP_} Q_N
connect select_1       B        spare test_gate Y
connect select_2       A        cell  {u_reconstruct.u_extrapolate.out_full[2]$_DFFE_PP_} Q_N
connect select_2       B        spare test_gate Y
connect select_3       A        cell  {u_reconstruct.u_extrapolate.out_full[3]$_DFFE_PP_} Q_N
connect select_3       B        spare test_gate Y

# Every load of a select moves to the gated select, but the next scan cell's
# data input and the register's own hold path. Pixel 1's value select reads
# the complement, which the gated select's inverter gives.
connect select_1_n     A        spare select_1 Y

#          cell                                                  pin  to               keep
move_loads {u_reconstruct.u_extrapolate.out_full[0]$_DFFE_PP_}   Q    {select_0 Y}     SCD
move_loads {u_reconstruct.u_extrapolate.out_full[1]$_DFFE_PP_}   Q    {select_1 Y}     SCD
move_loads {u_reconstruct.u_extrapolate.out_full[1]$_DFFE_PP_}   Q_N  {select_1_n Y}   SCD
move_loads {u_reconstruct.u_extrapolate.out_full[2]$_DFFE_PP_}   Q    {select_2 Y}     SCD
move_loads {u_reconstruct.u_extrapolate.out_full[3]$_DFFE_PP_}   Q    {select_3 Y}     SCD
