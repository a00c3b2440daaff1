VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rideau_tnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 169344 114480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3056 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 2160 112050 FS DO 3056 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - cur_mem0.u_macro fakeram_256x64 + FIXED ( 16539 70320 ) N ;
    - cur_mem1.u_macro fakeram_256x64 + FIXED ( 33259 70320 ) FN ;
    - ref_mem0.u_macro fakeram_256x64 + FIXED ( 78736 70320 ) N ;
    - ref_mem1.u_macro fakeram_256x64 + FIXED ( 88456 70320 ) FN ;
    - ref_mem2.u_macro fakeram_256x64 + FIXED ( 16539 2160 ) N ;
    - ref_mem3.u_macro fakeram_256x64 + FIXED ( 33259 2160 ) FN ;
    - ref_mem4.u_macro fakeram_256x64 + FIXED ( 78736 2160 ) N ;
    - u_tile_stats.tile_mem.u_macro fakeram_256x64 + FIXED ( 95456 2160 ) FN ;
END COMPONENTS
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 149344 94480 ) ( 169344 114480 ) ;
    - LAYER M2 RECT ( 149344 94480 ) ( 169344 114480 ) ;
    - LAYER M3 RECT ( 149344 94480 ) ( 169344 114480 ) ;
    - LAYER M4 RECT ( 149344 94480 ) ( 169344 114480 ) ;
    - LAYER M5 RECT ( 149344 94480 ) ( 169344 114480 ) ;
    - PLACEMENT RECT ( 149344 94480 ) ( 169344 114480 ) ;
END BLOCKAGES
END DESIGN
