VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cocoon_rts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 77 ;
    - u_core.near_flop sg13g2_dfrbp_1 + PLACED ( 20160 7560 ) N ;
    - clock_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 39840 15120 ) N ;
    - clock_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 46080 15120 ) N ;
    - clock_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 51840 15120 ) N ;
    - clock_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 58080 15120 ) N ;
    - clock_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 63840 15120 ) N ;
    - clock_delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 70080 15120 ) N ;
    - u_core.far_flop sg13g2_dfrbp_1 + PLACED ( 90240 15120 ) N ;
    - u_core.ring_flop sg13g2_dfrbp_1 + PLACED ( 200160 7560 ) N ;
    - u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 20160 226800 ) N ;
    - u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 39840 226800 ) N ;
    - u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 39840 234360 ) N ;
    - u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 20160 234360 ) N ;
    - u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 20160 241920 ) N ;
    - u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 39840 241920 ) N ;
    - u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 39840 249480 ) N ;
    - u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 20160 249480 ) N ;
    - u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 20160 257040 ) N ;
    - u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 39840 257040 ) N ;
    - u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 39840 264600 ) N ;
    - u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 20160 264600 ) N ;
    - u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 20160 272160 ) N ;
    - u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 39840 272160 ) N ;
    - u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 39840 279720 ) N ;
    - u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 20160 279720 ) N ;
    - data_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 49920 189000 ) N ;
    - data_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 56160 189000 ) N ;
    - data_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 61920 189000 ) N ;
    - data_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 68160 189000 ) N ;
    - u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 109920 226800 ) N ;
    - u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 130080 226800 ) N ;
    - u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 130080 234360 ) N ;
    - u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 109920 234360 ) N ;
    - u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 109920 241920 ) N ;
    - u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 130080 241920 ) N ;
    - u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 130080 249480 ) N ;
    - u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 109920 249480 ) N ;
    - u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 109920 257040 ) N ;
    - u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 130080 257040 ) N ;
    - u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 130080 264600 ) N ;
    - u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 109920 264600 ) N ;
    - u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 109920 272160 ) N ;
    - u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 130080 272160 ) N ;
    - u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 130080 279720 ) N ;
    - u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 109920 279720 ) N ;
    - u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 200160 226800 ) N ;
    - u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 219840 226800 ) N ;
    - u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 219840 234360 ) N ;
    - u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 200160 234360 ) N ;
    - u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 200160 241920 ) N ;
    - u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 219840 241920 ) N ;
    - u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 219840 249480 ) N ;
    - u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 200160 249480 ) N ;
    - u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 200160 257040 ) N ;
    - u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 219840 257040 ) N ;
    - u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 219840 264600 ) N ;
    - u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 200160 264600 ) N ;
    - u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 200160 272160 ) N ;
    - u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 219840 272160 ) N ;
    - u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 219840 279720 ) N ;
    - u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 200160 279720 ) N ;
    - u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 289920 226800 ) N ;
    - u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 310080 226800 ) N ;
    - u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 310080 234360 ) N ;
    - u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 289920 234360 ) N ;
    - u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 289920 241920 ) N ;
    - u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 310080 241920 ) N ;
    - u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 310080 249480 ) N ;
    - u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 289920 249480 ) N ;
    - u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 289920 257040 ) N ;
    - u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 310080 257040 ) N ;
    - u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 310080 264600 ) N ;
    - u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 289920 264600 ) N ;
    - u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ sg13g2_dfrbp_1 + PLACED ( 289920 272160 ) N ;
    - u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 310080 272160 ) N ;
    - u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 310080 279720 ) N ;
    - u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ sg13g2_dfrbp_1 + PLACED ( 289920 279720 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 20000 ) N ;
    - rx0_clk + NET rx0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 40000 400000 ) N ;
    - rx1_clk + NET rx1_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 120000 400000 ) N ;
    - rx2_clk + NET rx2_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 200000 400000 ) N ;
    - rx3_clk + NET rx3_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 280000 400000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 200000 0 ) N ;
END PINS
NETS 48 ;
    - core_clk ( PIN core_clk ) ( u_core.near_flop CLK ) ( clock_delay_0 A ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - rx0_clk ( PIN rx0_clk ) ( u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - rx1_clk ( PIN rx1_clk ) ( u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - rx2_clk ( PIN rx2_clk ) ( u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - rx3_clk ( PIN rx3_clk ) ( u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ CLK ) ( u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ CLK ) ( u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_core.ring_flop CLK ) + USE CLOCK ;
    - clock_delay_net_0 ( clock_delay_0 X ) ( clock_delay_1 A ) + USE CLOCK ;
    - clock_delay_net_1 ( clock_delay_1 X ) ( clock_delay_2 A ) + USE CLOCK ;
    - clock_delay_net_2 ( clock_delay_2 X ) ( clock_delay_3 A ) + USE CLOCK ;
    - clock_delay_net_3 ( clock_delay_3 X ) ( clock_delay_4 A ) + USE CLOCK ;
    - clock_delay_net_4 ( clock_delay_4 X ) ( clock_delay_5 A ) + USE CLOCK ;
    - clock_delay_net_5 ( clock_delay_5 X ) ( u_core.far_flop CLK ) + USE CLOCK ;
    - lane0_write_gray_0 ( u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane0_read_gray_0 ( u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane0_write_gray_1 ( u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane0_read_gray_1 ( u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane0_write_gray_2 ( u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane0_read_gray_2 ( u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane0_write_gray_3 ( u_core.u_link.g_lane\[0\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ Q ) ( data_delay_0 A ) + USE SIGNAL ;
    - lane0_read_gray_3 ( u_core.u_link.g_lane\[0\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[0\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - data_delay_net_0 ( data_delay_0 X ) ( data_delay_1 A ) + USE SIGNAL ;
    - data_delay_net_1 ( data_delay_1 X ) ( data_delay_2 A ) + USE SIGNAL ;
    - data_delay_net_2 ( data_delay_2 X ) ( data_delay_3 A ) + USE SIGNAL ;
    - data_delay_net_3 ( data_delay_3 X ) ( u_core.u_link.g_lane\[0\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane1_write_gray_0 ( u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane1_read_gray_0 ( u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane1_write_gray_1 ( u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane1_read_gray_1 ( u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane1_write_gray_2 ( u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane1_read_gray_2 ( u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane1_write_gray_3 ( u_core.u_link.g_lane\[1\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[1\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane1_read_gray_3 ( u_core.u_link.g_lane\[1\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[1\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane2_write_gray_0 ( u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane2_read_gray_0 ( u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane2_write_gray_1 ( u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane2_read_gray_1 ( u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane2_write_gray_2 ( u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane2_read_gray_2 ( u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane2_write_gray_3 ( u_core.u_link.g_lane\[2\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[2\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane2_read_gray_3 ( u_core.u_link.g_lane\[2\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[2\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane3_write_gray_0 ( u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[0\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane3_read_gray_0 ( u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[0\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane3_write_gray_1 ( u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[1\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane3_read_gray_1 ( u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[1\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane3_write_gray_2 ( u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[2\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane3_read_gray_2 ( u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[2\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane3_write_gray_3 ( u_core.u_link.g_lane\[3\].u_lane_rx.write_pointer_gray\[3\]$_DFFE_PP0P_ Q ) ( u_core.u_link.g_lane\[3\].u_ebuf_read.u_sync_write_pointer.stage_meta\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - lane3_read_gray_3 ( u_core.u_link.g_lane\[3\].u_ebuf_read.read_pointer_gray\[3\]$_DFF_PP0_ Q ) ( u_core.u_link.g_lane\[3\].u_lane_rx.u_sync_read_pointer.stage_meta\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
