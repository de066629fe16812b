# ==============================================================================
# metal_connections.tcl    full_off on spare cells, as connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Spare cells, each the free one of its kind nearest the cells named
# ------------------------------------------------------------------------------

# Cells are named by role or by RTL register. A copy's MUX2 is taken first,
# since a cluster holds one, and its flip-flop from the same cluster.
#     role           kind   near                                              register
spare shadow_load    mux2   {u_config.shadow[2] u_cdc_fifo.read_data[12]}
spare shadow         dff    {shadow_load}                                     u_config.shadow_full_off
spare frame_load     mux2   {u_control.in_config[2]}
spare frame          dff    {frame_load}                                      u_control.frame_full_off
spare emit_load      mux2   {u_control.emit_config[0]}
spare emit           dff    {emit_load}                                       u_control.emit_full_off
spare out_frame      mux2   {u_control.out_config[0]}
spare out            dff    {out_frame}                                       u_control.out_full_off
spare out_emit       mux2   {out}
spare recon_load     mux2   {u_reconstruct.valid_stage[1] u_reconstruct.sof_1}
spare recon          dff    {recon_load}                                      u_reconstruct.recon_full_off
spare recon_enable   nor2   {recon}
spare test_gate      nor2   {recon}
spare select_0       nor2   {u_reconstruct.u_extrapolate.out_full[0]}
spare select_1       nor2   {u_reconstruct.u_extrapolate.out_full[1]}
spare select_2       nor2   {u_reconstruct.u_extrapolate.out_full[2]}
spare select_3       nor2   {u_reconstruct.u_extrapolate.out_full[3]}

# The wire from the output copy to the reconstruction copy, about 2.7 mm,
# is driven by the output copy's own cluster and then by the band's
# clusters at quarter points along the way.
spare_chain wire     buf8   out recon 4

# ------------------------------------------------------------------------------
# Enables of the copies
# ------------------------------------------------------------------------------

# Each copy of the field loads on the enable of the same copy of desat. The
# stage finds it in the next state of desat bit 0 (bit 2 of config_t, bit 0
# of output_config_t), with that bit's new values in priority order.
#      MUX2 roles             register                   new values
enable shadow_load            u_config.shadow[2]         {u_cdc_fifo.read_data[5]}
enable frame_load             u_control.in_config[2]     {u_config.shadow[2]}
enable emit_load              u_control.emit_config[0]   {u_control.in_config[2]}
enable {out_frame out_emit}   u_control.out_config[0]    {u_control.in_config[2] u_control.emit_config[0]}

# ------------------------------------------------------------------------------
# Shadow register, loaded when a packet is accepted
# ------------------------------------------------------------------------------

#      MUX2           new value                            else
select shadow_load    {register u_cdc_fifo.read_data[12]}  {spare shadow Q}

#       cell           pin      source
connect shadow         D        spare shadow_load X
connect shadow         RESET_B  reset

# ------------------------------------------------------------------------------
# Frame copy, loaded at the input start of frame
# ------------------------------------------------------------------------------

select  frame_load     {spare shadow Q}  {spare frame Q}
connect frame          D        spare frame_load X
connect frame          RESET_B  reset

# ------------------------------------------------------------------------------
# Emission copy, loaded when an emission starts
# ------------------------------------------------------------------------------

select  emit_load      {spare frame Q}   {spare emit Q}
connect emit           D        spare emit_load X
connect emit           RESET_B  reset

# ------------------------------------------------------------------------------
# Output copy: the frame's value, else the emission's, else its own
# ------------------------------------------------------------------------------

select  out_emit       {spare emit Q}    {spare out Q}
select  out_frame      {spare frame Q}   {spare out_emit X}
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

# The enable is formed from the complement outputs, which drive nothing, so
# that the change adds nets of its own. The value nets of these registers
# can run on Metal5, which stays frozen.
connect recon_enable   A        register u_reconstruct.valid_stage[1] complement
connect recon_enable   B        register u_reconstruct.sof_1 complement
connect recon_load     A0       spare recon Q
connect recon_load     A1       spare wire_3 X
connect recon_load     S        spare recon_enable Y
connect recon          D        spare recon_load X
connect recon          RESET_B  reset

# ------------------------------------------------------------------------------
# Test-mode gate and the four fully clipped selects
# ------------------------------------------------------------------------------

connect test_gate      A        spare recon Q_N
connect test_gate      B        test_mode

connect select_0       A        register u_reconstruct.u_extrapolate.out_full[0] complement
connect select_0       B        spare test_gate Y
connect select_1       A        register u_reconstruct.u_extrapolate.out_full[1] complement
connect select_1       B        spare test_gate Y
connect select_2       A        register u_reconstruct.u_extrapolate.out_full[2] complement
connect select_2       B        spare test_gate Y
connect select_3       A        register u_reconstruct.u_extrapolate.out_full[3] complement
connect select_3       B        spare test_gate Y

# Every load of a select register moves to its gated select, but the next
# scan cell's data input and the register's own hold path. Loads of the
# complement output get a spare inverter of the gated select.
#          register                                  gated select  keep
move_loads u_reconstruct.u_extrapolate.out_full[0]   select_0      SCD
move_loads u_reconstruct.u_extrapolate.out_full[1]   select_1      SCD
move_loads u_reconstruct.u_extrapolate.out_full[2]   select_2      SCD
move_loads u_reconstruct.u_extrapolate.out_full[3]   select_3      SCD
