# written by tests/recovery/make_cases.py
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 36 ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_0_ring_clk BUFx4f_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_ram_clock1 BUFx4f_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_part_clock_delay1 BUFx4f_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_key.buffer\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_key.buffer\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_payload.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - u_payload.stage2\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - u_rule.entry\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - u_ring.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - u_command.copy\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
    - u_core_reset_sync.sync_stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 15120 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 17280 0 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 18360 0 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 19440 0 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 20520 0 ) N ;
    - hold8 BUFx2_ASAP7_75t_R + PLACED ( 21600 0 ) N ;
    - hold9 BUFx2_ASAP7_75t_R + PLACED ( 22680 0 ) N ;
    - _101_ AND2x2_ASAP7_75t_R + PLACED ( 23760 0 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 24840 0 ) N ;
    - _103_ INVx1_ASAP7_75t_R + PLACED ( 25920 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 27000 0 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 28080 0 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 29160 0 ) N ;
    - u_part tiny_part + PLACED ( 30240 0 ) N ;
    - u_ram fakeram7_64x256 + PLACED ( 31320 0 ) N ;
    - spare_c0_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 32400 0 ) N ;
    - spare_c0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 33480 0 ) N ;
    - spare_c0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 34560 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 35640 0 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + PLACED ( 36720 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 37800 0 ) N ;
END COMPONENTS
NETS 38 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate.u_icg CLK ) ( u_ram_clock1 A ) ( u_part_clock_delay1 A ) ( u_key.buffer\[0\]$_DFF_P_ CLK ) ( u_key.buffer\[1\]$_DFF_P_ CLK ) ( u_payload.stage1\[0\]$_DFF_P_ CLK ) ( u_payload.stage2\[0\]$_DFF_P_ CLK ) ( u_command.copy\[0\]$_DFF_P_ CLK ) ( u_core_reset_sync.sync_stage1$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_0_ring_clk A ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - clknet_0_ring_clk ( clkbuf_0_ring_clk Y ) ( u_ring.word\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - enable ( u_gate.u_icg ENA ) ( _102_ Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SE ) ( u_key.buffer\[0\]$_DFF_P_ SE ) ( u_key.buffer\[1\]$_DFF_P_ SE ) ( u_payload.stage1\[0\]$_DFF_P_ SE ) ( u_payload.stage2\[0\]$_DFF_P_ SE ) ( u_rule.entry\[0\]$_DFF_P_ SE ) ( u_ring.word\[0\]$_DFF_P_ SE ) ( u_command.copy\[0\]$_DFF_P_ SE ) ( u_core_reset_sync.sync_stage1$_DFF_P_ SE ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_rule.entry\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - ram_clk ( u_ram_clock1 Y ) ( u_ram clk ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - part_clk ( u_part_clock_delay1 Y ) ( u_part clk ) + USE CLOCK
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - key_held ( u_key.buffer\[0\]$_DFF_P_ D ) ( hold1 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - scan_held ( u_key.buffer\[0\]$_DFF_P_ SI ) ( hold4 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - key_q0 ( u_key.buffer\[0\]$_DFF_P_ QN ) ( u_key.buffer\[1\]$_DFF_P_ SI ) ( _101_ A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - mix_held ( u_key.buffer\[1\]$_DFF_P_ D ) ( hold7 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - key_q1 ( u_key.buffer\[1\]$_DFF_P_ QN ) ( u_payload.stage1\[0\]$_DFF_P_ SI ) ( u_part d_in ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - pay_held ( u_payload.stage1\[0\]$_DFF_P_ D ) ( hold2 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - pay_q1 ( u_payload.stage1\[0\]$_DFF_P_ QN ) ( u_payload.stage2\[0\]$_DFF_P_ SI ) ( hold3 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - stage_held ( u_payload.stage2\[0\]$_DFF_P_ D ) ( hold3 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - pay_q2 ( u_payload.stage2\[0\]$_DFF_P_ QN ) ( u_rule.entry\[0\]$_DFF_P_ SI ) ( output2 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - part_held ( u_rule.entry\[0\]$_DFF_P_ D ) ( hold5 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - entry_q ( u_rule.entry\[0\]$_DFF_P_ QN ) ( u_ring.word\[0\]$_DFF_P_ SI ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - ring_d ( u_ring.word\[0\]$_DFF_P_ D ) ( _103_ Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - ring_q ( u_ring.word\[0\]$_DFF_P_ QN ) ( u_command.copy\[0\]$_DFF_P_ SI ) ( hold6 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - ring_held ( u_command.copy\[0\]$_DFF_P_ D ) ( hold6 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - copy_q ( u_command.copy\[0\]$_DFF_P_ QN ) ( u_core_reset_sync.sync_stage1$_DFF_P_ SI ) ( hold9 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - reset_held ( u_core_reset_sync.sync_stage1$_DFF_P_ D ) ( hold8 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - sync_q ( u_core_reset_sync.sync_stage1$_DFF_P_ QN ) ( _103_ A ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - key_in_data\[0\] ( PIN key_in_data\[0\] ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - pay_in_data ( PIN pay_in_data ) ( hold2 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - scan_in ( PIN scan_in ) ( hold4 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - part_q ( hold5 A ) ( u_part q_out ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - mix ( hold7 A ) ( _101_ Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - rst_n ( PIN rst_n ) ( hold8 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - ram_held ( hold9 Y ) ( u_ram we_in ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - key_in_data\[1\] ( PIN key_in_data\[1\] ) ( _101_ B ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - sync_buffered ( rebuffer1 Y ) ( output1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - scan_out ( PIN scan_out ) ( output1 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - pay_out_data ( PIN pay_out_data ) ( output2 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
    - spare_low ( spare_c0_tielo_0 L ) ( spare_c0_flop_0 CLK ) ( spare_c0_flop_0 D ) ( spare_c0_flop_0 SE ) ( spare_c0_flop_0 SI ) ( spare_c0_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
END NETS
END DESIGN
