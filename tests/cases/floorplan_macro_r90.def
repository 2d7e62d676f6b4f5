VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trsv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 247860 165240 ) ;

COMPONENTS 18 ;
    - g_index\[0\].u_memory.u_macro fakeram_256x64 + FIXED ( 102320 1104 ) FN ;
    - g_index\[1\].u_memory.u_macro fakeram_256x64 + FIXED ( 129144 1104 ) N ;
    - g_index\[2\].u_memory.u_macro fakeram_256x64 + FIXED ( 102320 43584 ) FN ;
    - g_index\[3\].u_memory.u_macro fakeram_256x64 + FIXED ( 129144 43584 ) N ;
    - g_stream\[0\].u_memory.u_macro fakeram7_256x32 + FIXED ( 181240 122160 ) FN ;
    - g_stream\[1\].u_memory.u_macro fakeram7_256x32 + FIXED ( 199704 122160 ) N ;
    - g_value\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 1760 1104 ) FN ;
    - g_value\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 28584 1104 ) N ;
    - g_value\[2\].u_memory.u_macro fakeram_256x128 + FIXED ( 45440 1104 ) FN ;
    - g_value\[3\].u_memory.u_macro fakeram_256x128 + FIXED ( 72264 1104 ) W ;
    - g_value\[4\].u_memory.u_macro fakeram_256x128 + FIXED ( 158912 1104 ) FN ;
    - g_value\[5\].u_memory.u_macro fakeram_256x128 + FIXED ( 185736 1104 ) N ;
    - g_value\[6\].u_memory.u_macro fakeram_256x128 + FIXED ( 202592 1104 ) FN ;
    - g_value\[7\].u_memory.u_macro fakeram_256x128 + FIXED ( 229416 1104 ) N ;
    - u_vector_io.g_bank\[0\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 97320 130560 ) N ;
    - u_vector_io.g_bank\[1\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 105784 130560 ) FN ;
    - u_vector_io.g_bank\[2\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 134280 130560 ) N ;
    - u_vector_io.g_bank\[3\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 142744 130560 ) FN ;
END COMPONENTS

END DESIGN
