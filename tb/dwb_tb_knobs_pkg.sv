// Stimulus settings that the test programs change between jobs
package dwb_tb_knobs_pkg;

  // These live apart from the test programs because one simulator drops
  // the first of two stores to a member of the running object when only
  // awaited calls lie between them. Members of another object are kept.
  class dwb_tb_knobs;


    // Input stalls before a beat, at a row start and at a block column
    int starve_percent = 0;
    int starve_max = 1;
    int row_starve_percent = 0;
    int row_starve_max = 1;
    int block_starve_percent = 0;
    int block_starve_max = 1;

    // Mix of operand values
    int value_mode = 0;

    // Same-address distances counted for the dW tiles submitted
    bit count_distances = 0;

    // ERROR bits that the bench itself caused, by retrying a doorbell
    // or with a wrong tlast
    logic [31:0] errors_allowed = 0;

    function void no_stalls();
      starve_percent = 0;
      row_starve_percent = 0;
      block_starve_percent = 0;
    endfunction

  endclass

endpackage
