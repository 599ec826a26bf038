VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ale_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 218700 109350 ) ;
ROW ROW_0 asap7sc7p5t 0 100035 N DO 4050 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 27434 20250 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_capture.g_sram[0].u_sram.u_macro fakeram_256x64 + FIRM ( 10314 0 ) FN ;
    - u_capture.g_sram[1].u_sram.u_macro fakeram_256x64 + FIRM ( 39034 0 ) N ;
    - u_capture.g_sram[2].u_sram.u_macro fakeram_256x64 + FIRM ( 55754 0 ) FN ;
    - u_capture.g_sram[3].u_sram.u_macro fakeram_256x64 + FIRM ( 87474 0 ) N ;
    - u_capture.g_sram[4].u_sram.u_macro fakeram_256x64 + FIRM ( 10314 42000 ) FN ;
    - u_capture.g_sram[5].u_sram.u_macro fakeram_256x64 + FIRM ( 39034 42000 ) N ;
    - u_capture.g_sram[6].u_sram.u_macro fakeram_256x64 + FIRM ( 55754 42000 ) FN ;
    - u_capture.g_sram[7].u_sram.u_macro fakeram_256x64 + FIRM ( 87474 42000 ) N ;
    - u_coef.u_fg.u_macro fakeram7_64x256 + FIRM ( 137200 62544 ) E ;
    - u_coef.u_bg.u_macro fakeram7_64x256 + FIRM ( 185450 62544 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 100035 ) N ;
    - u_core_rst.stage1_n$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 100035 ) N ;
    - u_corrector.acc[0]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 120000 100035 ) N ;
    - u_corrector.acc[1]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 122000 100035 ) N ;
    - u_corrector.acc[2]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 124000 100035 ) N ;
    - u_corrector.acc[3]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 126000 100035 ) N ;
    - u_corrector.acc[4]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 128000 100035 ) N ;
    - u_corrector.acc[5]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 130000 100035 ) N ;
    - u_regs.sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 140000 100035 ) N ;
END COMPONENTS
PINS 4 ;
    - cor_data[0] + NET cor_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 109350 ) N ;
END PINS
END DESIGN
