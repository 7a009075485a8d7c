VERSION 5.8 ;
DESIGN shs_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 106 ;
- u0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u1 BUFx2_ASAP7_75t_R + PLACED ( 100 0 ) N ;
- u2 BUFx2_ASAP7_75t_R + PLACED ( 200 0 ) N ;
- u3 BUFx2_ASAP7_75t_R + PLACED ( 300 0 ) N ;
- u4 BUFx2_ASAP7_75t_R + PLACED ( 400 0 ) N ;
- u5 BUFx2_ASAP7_75t_R + PLACED ( 500 0 ) N ;
- u6 BUFx2_ASAP7_75t_R + PLACED ( 600 0 ) N ;
- u7 BUFx2_ASAP7_75t_R + PLACED ( 700 0 ) N ;
- u8 BUFx2_ASAP7_75t_R + PLACED ( 800 0 ) N ;
- u9 BUFx2_ASAP7_75t_R + PLACED ( 900 0 ) N ;
- u10 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u11 BUFx2_ASAP7_75t_R + PLACED ( 1100 0 ) N ;
- u12 BUFx2_ASAP7_75t_R + PLACED ( 1200 0 ) N ;
- u13 BUFx2_ASAP7_75t_R + PLACED ( 1300 0 ) N ;
- u14 BUFx2_ASAP7_75t_R + PLACED ( 1400 0 ) N ;
- u15 BUFx2_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
- u16 BUFx2_ASAP7_75t_R + PLACED ( 1600 0 ) N ;
- u17 BUFx2_ASAP7_75t_R + PLACED ( 1700 0 ) N ;
- u18 BUFx2_ASAP7_75t_R + PLACED ( 1800 0 ) N ;
- u19 BUFx2_ASAP7_75t_R + PLACED ( 1900 0 ) N ;
- u20 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- u21 BUFx2_ASAP7_75t_R + PLACED ( 2100 0 ) N ;
- u22 BUFx2_ASAP7_75t_R + PLACED ( 2200 0 ) N ;
- u23 BUFx2_ASAP7_75t_R + PLACED ( 2300 0 ) N ;
- u24 BUFx2_ASAP7_75t_R + PLACED ( 2400 0 ) N ;
- u25 BUFx2_ASAP7_75t_R + PLACED ( 2500 0 ) N ;
- u26 BUFx2_ASAP7_75t_R + PLACED ( 2600 0 ) N ;
- u27 BUFx2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
- u28 BUFx2_ASAP7_75t_R + PLACED ( 2800 0 ) N ;
- u29 BUFx2_ASAP7_75t_R + PLACED ( 2900 0 ) N ;
- u30 BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- u31 BUFx2_ASAP7_75t_R + PLACED ( 3100 0 ) N ;
- u32 BUFx2_ASAP7_75t_R + PLACED ( 3200 0 ) N ;
- u33 BUFx2_ASAP7_75t_R + PLACED ( 3300 0 ) N ;
- u34 BUFx2_ASAP7_75t_R + PLACED ( 3400 0 ) N ;
- u35 BUFx2_ASAP7_75t_R + PLACED ( 3500 0 ) N ;
- u36 BUFx2_ASAP7_75t_R + PLACED ( 3600 0 ) N ;
- u37 BUFx2_ASAP7_75t_R + PLACED ( 3700 0 ) N ;
- u38 BUFx2_ASAP7_75t_R + PLACED ( 3800 0 ) N ;
- u39 BUFx2_ASAP7_75t_R + PLACED ( 3900 0 ) N ;
- u40 BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- u41 BUFx2_ASAP7_75t_R + PLACED ( 4100 0 ) N ;
- u42 BUFx2_ASAP7_75t_R + PLACED ( 4200 0 ) N ;
- u43 BUFx2_ASAP7_75t_R + PLACED ( 4300 0 ) N ;
- u44 BUFx2_ASAP7_75t_R + PLACED ( 4400 0 ) N ;
- u45 BUFx2_ASAP7_75t_R + PLACED ( 4500 0 ) N ;
- u46 BUFx2_ASAP7_75t_R + PLACED ( 4600 0 ) N ;
- u47 BUFx2_ASAP7_75t_R + PLACED ( 4700 0 ) N ;
- u48 BUFx2_ASAP7_75t_R + PLACED ( 4800 0 ) N ;
- u49 BUFx2_ASAP7_75t_R + PLACED ( 4900 0 ) N ;
- u50 BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
- u51 BUFx2_ASAP7_75t_R + PLACED ( 5100 0 ) N ;
- u52 BUFx2_ASAP7_75t_R + PLACED ( 5200 0 ) N ;
- u53 BUFx2_ASAP7_75t_R + PLACED ( 5300 0 ) N ;
- u54 BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- u55 BUFx2_ASAP7_75t_R + PLACED ( 5500 0 ) N ;
- u56 BUFx2_ASAP7_75t_R + PLACED ( 5600 0 ) N ;
- u57 BUFx2_ASAP7_75t_R + PLACED ( 5700 0 ) N ;
- u58 BUFx2_ASAP7_75t_R + PLACED ( 5800 0 ) N ;
- u59 BUFx2_ASAP7_75t_R + PLACED ( 5900 0 ) N ;
- u60 BUFx2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
- u61 BUFx2_ASAP7_75t_R + PLACED ( 6100 0 ) N ;
- u62 BUFx2_ASAP7_75t_R + PLACED ( 6200 0 ) N ;
- u63 BUFx2_ASAP7_75t_R + PLACED ( 6300 0 ) N ;
- u64 BUFx2_ASAP7_75t_R + PLACED ( 6400 0 ) N ;
- u65 BUFx2_ASAP7_75t_R + PLACED ( 6500 0 ) N ;
- u66 BUFx2_ASAP7_75t_R + PLACED ( 6600 0 ) N ;
- u67 BUFx2_ASAP7_75t_R + PLACED ( 6700 0 ) N ;
- u68 BUFx2_ASAP7_75t_R + PLACED ( 6800 0 ) N ;
- u69 BUFx2_ASAP7_75t_R + PLACED ( 6900 0 ) N ;
- u70 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
- u71 BUFx2_ASAP7_75t_R + PLACED ( 7100 0 ) N ;
- u72 BUFx2_ASAP7_75t_R + PLACED ( 7200 0 ) N ;
- u73 BUFx2_ASAP7_75t_R + PLACED ( 7300 0 ) N ;
- u74 BUFx2_ASAP7_75t_R + PLACED ( 7400 0 ) N ;
- u75 BUFx2_ASAP7_75t_R + PLACED ( 7500 0 ) N ;
- u76 BUFx2_ASAP7_75t_R + PLACED ( 7600 0 ) N ;
- u77 BUFx2_ASAP7_75t_R + PLACED ( 7700 0 ) N ;
- u78 BUFx2_ASAP7_75t_R + PLACED ( 7800 0 ) N ;
- u79 BUFx2_ASAP7_75t_R + PLACED ( 7900 0 ) N ;
- u80 BUFx2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
- u81 BUFx2_ASAP7_75t_R + PLACED ( 8100 0 ) N ;
- u82 BUFx2_ASAP7_75t_R + PLACED ( 8200 0 ) N ;
- u83 BUFx2_ASAP7_75t_R + PLACED ( 8300 0 ) N ;
- u84 BUFx2_ASAP7_75t_R + PLACED ( 8400 0 ) N ;
- u85 BUFx2_ASAP7_75t_R + PLACED ( 8500 0 ) N ;
- u86 BUFx2_ASAP7_75t_R + PLACED ( 8600 0 ) N ;
- u87 BUFx2_ASAP7_75t_R + PLACED ( 8700 0 ) N ;
- u88 BUFx2_ASAP7_75t_R + PLACED ( 8800 0 ) N ;
- u89 BUFx2_ASAP7_75t_R + PLACED ( 8900 0 ) N ;
- u90 BUFx2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
- u91 BUFx2_ASAP7_75t_R + PLACED ( 9100 0 ) N ;
- u92 BUFx2_ASAP7_75t_R + PLACED ( 9200 0 ) N ;
- u93 BUFx2_ASAP7_75t_R + PLACED ( 9300 0 ) N ;
- u94 BUFx2_ASAP7_75t_R + PLACED ( 9400 0 ) N ;
- u95 BUFx2_ASAP7_75t_R + PLACED ( 9500 0 ) N ;
- u96 BUFx2_ASAP7_75t_R + PLACED ( 9600 0 ) N ;
- u97 BUFx2_ASAP7_75t_R + PLACED ( 9700 0 ) N ;
- u_ram fakeram7_64x256 + FIXED ( 0 1000 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 2000 ) N ;
- fill0 FILLER_ASAP7_75t_R + PLACED ( 0 3000 ) N ;
- fill1 FILLER_ASAP7_75t_R + PLACED ( 100 3000 ) N ;
- fill2 FILLER_ASAP7_75t_R + PLACED ( 200 3000 ) N ;
- fill3 FILLER_ASAP7_75t_R + PLACED ( 300 3000 ) N ;
- fill4 FILLER_ASAP7_75t_R + PLACED ( 400 3000 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 4000 ) N ;
END COMPONENTS
END DESIGN
