// Types shared by the testbench modules
package laager_tb_pkg;

    typedef enum int {
        EXACT,
        ZERO,
        PREFIX
    } window_kind_t;

    typedef enum int {
        READY_HIGH,
        READY_LOW,
        READY_RANDOM
    } ready_mode_t;

endpackage
