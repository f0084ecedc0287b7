// Integer arithmetic of the CORDIC units for the behavioural stand-ins.
package standin_math;
  import chamois_pkg::*;

  function automatic longint wrap40(input longint v);
    logic [63:0] bits;
    bits = v;
    return longint'({{24{bits[39]}}, bits[39:0]});
  endfunction

  function automatic longint internal(input logic [31:0] entry);
    return longint'(signed'(entry)) <<< 3;
  endfunction

  function automatic logic [31:0] to_entry(input longint v);
    longint rounded;
    rounded = (v + 4) >>> 3;
    if (rounded > 64'sh7fff_ffff) return 32'h7fff_ffff;
    if (rounded < -64'sh8000_0000) return 32'h8000_0000;
    return rounded[31:0];
  endfunction

  function automatic longint beta(input longint v, input int m);
    return wrap40(v - (v >>> (m + 1)));
  endfunction

  function automatic longint scale(input longint v);
    return wrap40((v >>> 1) + (v >>> 3) - (v >>> 6) - (v >>> 9) - (v >>> 12) + (v >>> 14)
                  + (v >>> 16) - (v >>> 20) - (v >>> 23) + (v >>> 28));
  endfunction

  task automatic vector(inout longint x, inout longint y, output logic [CORDIC_ITERATIONS-1:0] directions);
    longint nx;
    longint ny;
    directions = '0;
    for (int i = 0; i < CORDIC_ITERATIONS; i++) begin
      if (y < 0) begin
        directions[i] = 1'b1;
        nx = x - (y >>> i);
        ny = y + (x >>> i);
      end else begin
        nx = x + (y >>> i);
        ny = y - (x >>> i);
      end
      x = wrap40(nx);
      y = wrap40(ny);
    end
  endtask

  task automatic rotate(inout longint x, inout longint y, input logic [CORDIC_ITERATIONS-1:0] directions);
    longint nx;
    longint ny;
    for (int i = 0; i < CORDIC_ITERATIONS; i++) begin
      if (directions[i]) begin
        nx = x - (y >>> i);
        ny = y + (x >>> i);
      end else begin
        nx = x + (y >>> i);
        ny = y - (x >>> i);
      end
      x = wrap40(nx);
      y = wrap40(ny);
    end
  endtask

  task automatic turn(inout longint x, inout longint y, input logic [1:0] quadrant);
    longint t;
    if (quadrant == 2'b01) begin
      t = x;
      x = y;
      y = wrap40(-t);
    end else if (quadrant == 2'b11) begin
      t = x;
      x = wrap40(-y);
      y = t;
    end
  endtask

  function automatic logic [LINEAR_DIGITS-1:0] divide(input longint y, input longint x);
    logic [LINEAR_DIGITS-1:0] bits;
    longint step;
    bits = '0;
    for (int index = 0; index < LINEAR_DIGITS; index++) begin
      int e;
      e = index + LINEAR_FIRST_SHIFT;
      step = (e < 0) ? wrap40(x <<< -e) : (x >>> e);
      if (y >= 0) begin
        bits[WEIGHT_FRACTION - e] = 1'b1;
        y = y - step;
      end else begin
        y = y + step;
      end
      y = wrap40(y);
    end
    return bits;
  endfunction

  function automatic longint digit_sum(input longint v, input logic [LINEAR_DIGITS-1:0] bits);
    longint total;
    longint step;
    total = 0;
    for (int index = 0; index < LINEAR_DIGITS; index++) begin
      int e;
      e = index + LINEAR_FIRST_SHIFT;
      step = (e < 0) ? (v <<< -e) : (v >>> e);
      total = bits[WEIGHT_FRACTION - e] ? total + step : total - step;
    end
    return total;
  endfunction

  task automatic standin_boundary_op(input logic linear, input logic [3:0] m, input logic [31:0] diag,
                          input logic [63:0] x, output logic [31:0] new_diag,
                          output rotation_t rot);
    longint a;
    longint xr;
    longint xi;
    longint g;
    longint r;
    rot = '0;
    rot.linear = linear;
    if (linear) begin
      new_diag = diag;
      if ($signed(diag) < (32'sd1 <<< (m + 10))) begin
        rot.identity = 1'b1;
        rot.zero_re = 1'b1;
        rot.zero_im = 1'b1;
      end else begin
        rot.zero_re = x[63:32] == 32'h0;
        rot.zero_im = x[31:0] == 32'h0;
        rot.identity = rot.zero_re && rot.zero_im;
        if (!rot.zero_re) rot.quotient_re = divide(internal(x[63:32]), internal(diag));
        if (!rot.zero_im) rot.quotient_im = divide(internal(x[31:0]), internal(diag));
      end
    end else begin
      a = beta(internal(diag), int'(m));
      if (x == 64'h0) begin
        new_diag = to_entry(a);
        rot.identity = 1'b1;
      end else begin
        xr = internal(x[63:32]);
        xi = internal(x[31:0]);
        if (xr < 0) begin
          rot.quadrant = (xi >= 0) ? 2'b01 : 2'b11;
          turn(xr, xi, rot.quadrant);
        end
        vector(xr, xi, rot.phase);
        g = scale(xr);
        r = a;
        vector(r, g, rot.row);
        new_diag = to_entry(scale(r));
      end
    end
  endtask

  task automatic standin_rotation_op(input rotation_t rot, input logic [3:0] m, input logic [63:0] r,
                          input logic [63:0] x, output logic [63:0] new_r,
                          output logic [63:0] new_x);
    longint br;
    longint bi;
    longint ur;
    longint ui;
    longint nr;
    longint ni;
    if (rot.linear) begin
      new_r = r;
      new_x = x;
      if (!rot.identity) begin
        nr = internal(x[63:32]);
        ni = internal(x[31:0]);
        if (!rot.zero_re) begin
          nr = nr - digit_sum(internal(r[63:32]), rot.quotient_re);
          ni = ni - digit_sum(internal(r[31:0]), rot.quotient_re);
        end
        if (!rot.zero_im) begin
          nr = nr + digit_sum(internal(r[31:0]), rot.quotient_im);
          ni = ni - digit_sum(internal(r[63:32]), rot.quotient_im);
        end
        new_x = {to_entry(wrap40(nr)), to_entry(wrap40(ni))};
      end
    end else begin
      br = beta(internal(r[63:32]), int'(m));
      bi = beta(internal(r[31:0]), int'(m));
      if (rot.identity) begin
        new_r = {to_entry(br), to_entry(bi)};
        new_x = x;
      end else begin
        ur = internal(x[63:32]);
        ui = internal(x[31:0]);
        turn(ur, ui, rot.quadrant);
        rotate(ur, ui, rot.phase);
        ur = scale(ur);
        ui = scale(ui);
        rotate(br, ur, rot.row);
        rotate(bi, ui, rot.row);
        new_r = {to_entry(scale(br)), to_entry(scale(bi))};
        new_x = {to_entry(scale(ur)), to_entry(scale(ui))};
      end
    end
  endtask

endpackage
