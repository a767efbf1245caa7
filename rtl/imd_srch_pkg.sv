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

  // angle tables of the standard, by mode
  function automatic logic [6:0] mult_x(input int mode);
    case (mode)
      3: return 7'd11;
      4: return 7'd2;
      5: return 7'd11;
      6: return 7'd1;
      7: return 7'd93;
      8: return 7'd1;
      9: return 7'd93;
      10: return 7'd1;
      11: return 7'd1;
      13: return 7'd1;
      14: return 7'd1;
      15: return 7'd93;
      16: return 7'd1;
      17: return 7'd93;
      18: return 7'd1;
      19: return 7'd11;
      20: return 7'd2;
      21: return 7'd11;
      22: return 7'd4;
      23: return 7'd8;
      25: return 7'd8;
      26: return 7'd4;
      27: return 7'd11;
      28: return 7'd2;
      29: return 7'd11;
      30: return 7'd1;
      31: return 7'd93;
      32: return 7'd1;
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic [3:0] shift_x(input int mode);
    case (mode)
      3: return 4'd2;
      5: return 4'd3;
      7: return 4'd7;
      8: return 4'd1;
      9: return 4'd8;
      10: return 4'd2;
      11: return 4'd3;
      13: return 4'd3;
      14: return 4'd2;
      15: return 4'd8;
      16: return 4'd1;
      17: return 4'd7;
      19: return 4'd3;
      21: return 4'd2;
      27: return 4'd2;
      29: return 4'd3;
      31: return 4'd7;
      32: return 4'd1;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [6:0] mult_y(input int mode);
    case (mode)
      3: return 7'd93;
      4: return 7'd1;
      5: return 7'd93;
      6: return 7'd1;
      7: return 7'd11;
      8: return 7'd2;
      9: return 7'd11;
      10: return 7'd4;
      11: return 7'd8;
      13: return 7'd8;
      14: return 7'd4;
      15: return 7'd11;
      16: return 7'd2;
      17: return 7'd11;
      18: return 7'd1;
      19: return 7'd93;
      20: return 7'd1;
      21: return 7'd93;
      22: return 7'd1;
      23: return 7'd1;
      25: return 7'd1;
      26: return 7'd1;
      27: return 7'd93;
      28: return 7'd1;
      29: return 7'd93;
      30: return 7'd1;
      31: return 7'd11;
      32: return 7'd2;
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic [3:0] shift_y(input int mode);
    case (mode)
      3: return 4'd8;
      4: return 4'd1;
      5: return 4'd7;
      7: return 4'd3;
      9: return 4'd2;
      15: return 4'd2;
      17: return 4'd3;
      19: return 4'd7;
      20: return 4'd1;
      21: return 4'd8;
      22: return 4'd2;
      23: return 4'd3;
      25: return 4'd3;
      26: return 4'd2;
      27: return 4'd8;
      28: return 4'd1;
      29: return 4'd7;
      31: return 4'd3;
      default: return 4'd0;
    endcase
  endfunction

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
