package imd_srch_pkg;

  // a mode is 48 block jobs, three per 4x4 position (square, horizontal strip, vertical strip)
  localparam int JOBS = 48;

  function automatic int slots(input int lanes);
    return (JOBS + lanes - 1) / lanes;
  endfunction

  // lanes take balanced contiguous runs of jobs in position order
  function automatic int job_start(input int lanes, input int lane);
    return JOBS * lane / lanes;
  endfunction

  function automatic int job_count(input int lanes, input int lane);
    return job_start(lanes, lane + 1) - job_start(lanes, lane);
  endfunction

  function automatic int first_position(input int lanes, input int lane);
    return job_start(lanes, lane) / 3;
  endfunction

  function automatic int positions(input int lanes, input int lane);
    return (job_start(lanes, lane + 1) - 1) / 3 - first_position(lanes, lane) + 1;
  endfunction

  // prediction unit of a job: positions are in raster order, four to a block row
  function automatic logic [3:0] job_unit(input int lanes, input int lane, input logic [3:0] slot);
    logic [5:0] job;
    logic [3:0] position;
    logic [1:0] part;
    job = 6'(job_start(lanes, lane)) + 6'(slot);
    position = 4'(job / 6'd3);
    part = 2'(job % 6'd3);
    if (part == 2'd0)
      return 4'd0;
    else if (part == 2'd1)
      return 4'd1 + {2'd0, position[3:2]};
    else
      return 4'd5 + {2'd0, position[1:0]};
  endfunction

  // lines run along the mode's main axis, columns for modes 13 to 17 and 25 to 32
  function automatic logic column_line(input logic [5:0] mode);
    return (mode >= 6'd13 && mode <= 6'd17) || mode >= 6'd25;
  endfunction

  localparam logic [6:0] MULT_X [33] = '{0, 0, 0, 11, 2, 11, 1, 93, 1, 93, 1, 1, 0, 1, 1, 93, 1,
                                         93, 1, 11, 2, 11, 4, 8, 0, 8, 4, 11, 2, 11, 1, 93, 1};
  localparam logic [3:0] SHIFT_X [33] = '{0, 0, 0, 2, 0, 3, 0, 7, 1, 8, 2, 3, 0, 3, 2, 8, 1,
                                          7, 0, 3, 0, 2, 0, 0, 0, 0, 0, 2, 0, 3, 0, 7, 1};
  localparam logic [6:0] MULT_Y [33] = '{0, 0, 0, 93, 1, 93, 1, 11, 2, 11, 4, 8, 0, 8, 4, 11, 2,
                                         11, 1, 93, 1, 93, 1, 1, 0, 1, 1, 93, 1, 93, 1, 11, 2};
  localparam logic [3:0] SHIFT_Y [33] = '{0, 0, 0, 8, 1, 7, 0, 3, 0, 2, 0, 0, 0, 0, 0, 2, 0,
                                          3, 0, 7, 1, 8, 2, 3, 0, 3, 2, 8, 1, 7, 0, 3, 0};

  // floor and nearest integer of k * mult / 2^shift, both saturated at 63, past every reference end
  function automatic logic [11:0] angle_step(input logic [6:0] mult, input logic [3:0] shift,
                                             input logic [4:0] k);
    logic [11:0] product;
    logic [12:0] doubled;
    logic [12:0] whole;
    logic [12:0] nearest;
    product = 12'(k) * 12'(mult);
    doubled = {product, 1'b0} >> shift;
    whole = doubled >> 1;
    nearest = (doubled + 13'd1) >> 1;
    angle_step = {(whole > 13'd63) ? 6'd63 : whole[5:0], (nearest > 13'd63) ? 6'd63 : nearest[5:0]};
  endfunction

endpackage
