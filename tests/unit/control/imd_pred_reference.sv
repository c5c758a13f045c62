package imd_pred_reference;

  // reference picture around the macroblock: row -1 (x = -1..23), column -1 and each path's winners
  int above_row[25];
  int left_column[16];
  int winners4[16][16];
  int winners8[16][16];
  int style;
  logic [3:0] avail;

  function automatic int random_pixel();
    case (style)
      0: return $urandom_range(0, 255);
      1: return ($urandom_range(0, 1) == 1) ? 255 : 0;
      2: return $urandom_range(250, 255);
      default: return $urandom_range(0, 5);
    endcase
  endfunction

  function automatic int block4_index(int bx, int by);
    return (bx & 1) | ((by & 1) << 1) | ((bx & 2) << 1) | ((by & 2) << 2);
  endfunction

  function automatic bit pixel_available(int px, int py, int size, int block);
    if (py < 0) begin
      if (px < 0) return avail[3];
      if (px < 16) return avail[1];
      return avail[2];
    end
    if (px < 0) return avail[0];
    if (px >= 16) return 1'b0;
    if (size == 4) return block4_index(px / 4, py / 4) < block;
    return ((px / 8) + 2 * (py / 8)) < block;
  endfunction

  function automatic int pixel_value(int px, int py, int size);
    if (py < 0) return above_row[px + 1];
    if (px < 0) return left_column[py];
    return (size == 4) ? winners4[py][px] : winners8[py][px];
  endfunction

  // neighbours as the standard names them: t[i] = p[i-1,-1] (t[0] is the corner), l[y] = p[-1,y]
  int t[17];
  int l[8];
  bit top_ok;
  bit left_ok;
  bit corner_ok;

  function automatic int top(int x);
    return t[x + 1];
  endfunction

  function automatic int side(int y);
    return (y < 0) ? t[0] : l[y];
  endfunction

  task automatic gather(int size, int block);
    int x0;
    int y0;
    bit top_right_ok;
    if (size == 4) begin
      x0 = 4 * ((block & 1) | ((block >> 1) & 2));
      y0 = 4 * (((block >> 1) & 1) | ((block >> 2) & 2));
    end else begin
      x0 = 8 * (block & 1);
      y0 = 8 * (block >> 1);
    end
    top_ok = pixel_available(x0, y0 - 1, size, block);
    left_ok = pixel_available(x0 - 1, y0, size, block);
    corner_ok = pixel_available(x0 - 1, y0 - 1, size, block);
    top_right_ok = pixel_available(x0 + size, y0 - 1, size, block);
    t[0] = pixel_value(x0 - 1, y0 - 1, size);
    for (int i = 0; i < size; i++) begin
      t[i + 1] = pixel_value(x0 + i, y0 - 1, size);
      l[i] = pixel_value(x0 - 1, y0 + i, size);
    end
    for (int i = size; i < 2 * size; i++) begin
      t[i + 1] = top_right_ok ? pixel_value(x0 + i, y0 - 1, size) : t[size];
    end
  endtask

  // reference sample filtering for 8x8 blocks
  task automatic filter8();
    int ft[17];
    int fl[8];
    if (top_ok) begin
      ft[1] = corner_ok ? (t[0] + 2 * t[1] + t[2] + 2) >> 2 : (3 * t[1] + t[2] + 2) >> 2;
      for (int x = 1; x < 15; x++) ft[x + 1] = (t[x] + 2 * t[x + 1] + t[x + 2] + 2) >> 2;
      ft[16] = (t[15] + 3 * t[16] + 2) >> 2;
    end
    if (corner_ok) begin
      if (top_ok && left_ok) ft[0] = (t[1] + 2 * t[0] + l[0] + 2) >> 2;
      else if (top_ok) ft[0] = (3 * t[0] + t[1] + 2) >> 2;
      else if (left_ok) ft[0] = (3 * t[0] + l[0] + 2) >> 2;
      else ft[0] = t[0];
    end
    if (left_ok) begin
      fl[0] = corner_ok ? (t[0] + 2 * l[0] + l[1] + 2) >> 2 : (3 * l[0] + l[1] + 2) >> 2;
      for (int y = 1; y < 7; y++) fl[y] = (l[y - 1] + 2 * l[y] + l[y + 1] + 2) >> 2;
      fl[7] = (l[6] + 3 * l[7] + 2) >> 2;
    end
    t = ft;
    l = fl;
  endtask

  function automatic bit mode_legal(int mode);
    case (mode)
      0, 3, 7: return top_ok;
      1, 8: return left_ok;
      4, 5, 6: return top_ok && left_ok && corner_ok;
      default: return 1'b1;
    endcase
  endfunction

  function automatic int expected(int size, int mode, int x, int y);
    int sum;
    int z;
    int n;
    n = size - 1;
    case (mode)
      0: return top(x);
      1: return side(y);
      2: begin
        sum = 0;
        if (top_ok && left_ok) begin
          for (int i = 0; i < size; i++) sum += top(i) + side(i);
          return (sum + size) >> ((size == 4) ? 3 : 4);
        end
        if (top_ok) begin
          for (int i = 0; i < size; i++) sum += top(i);
          return (sum + size / 2) >> ((size == 4) ? 2 : 3);
        end
        if (left_ok) begin
          for (int i = 0; i < size; i++) sum += side(i);
          return (sum + size / 2) >> ((size == 4) ? 2 : 3);
        end
        return 128;
      end
      3: begin
        if (x == n && y == n) return (top(2 * n) + 3 * top(2 * n + 1) + 2) >> 2;
        return (top(x + y) + 2 * top(x + y + 1) + top(x + y + 2) + 2) >> 2;
      end
      4: begin
        if (x > y) return (top(x - y - 2) + 2 * top(x - y - 1) + top(x - y) + 2) >> 2;
        if (x < y) return (side(y - x - 2) + 2 * side(y - x - 1) + side(y - x) + 2) >> 2;
        return (top(0) + 2 * t[0] + side(0) + 2) >> 2;
      end
      5: begin
        z = 2 * x - y;
        if (z >= 0 && (z & 1) == 0) return (top(x - (y >> 1) - 1) + top(x - (y >> 1)) + 1) >> 1;
        if (z >= 0) return (top(x - (y >> 1) - 2) + 2 * top(x - (y >> 1) - 1) + top(x - (y >> 1)) + 2) >> 2;
        if (z == -1) return (side(0) + 2 * t[0] + top(0) + 2) >> 2;
        if (size == 4) return (side(y - 1) + 2 * side(y - 2) + side(y - 3) + 2) >> 2;
        return (side(y - 2 * x - 1) + 2 * side(y - 2 * x - 2) + side(y - 2 * x - 3) + 2) >> 2;
      end
      6: begin
        z = 2 * y - x;
        if (z >= 0 && (z & 1) == 0) return (side(y - (x >> 1) - 1) + side(y - (x >> 1)) + 1) >> 1;
        if (z >= 0) return (side(y - (x >> 1) - 2) + 2 * side(y - (x >> 1) - 1) + side(y - (x >> 1)) + 2) >> 2;
        if (z == -1) return (side(0) + 2 * t[0] + top(0) + 2) >> 2;
        if (size == 4) return (top(x - 1) + 2 * top(x - 2) + top(x - 3) + 2) >> 2;
        return (top(x - 2 * y - 1) + 2 * top(x - 2 * y - 2) + top(x - 2 * y - 3) + 2) >> 2;
      end
      7: begin
        if ((y & 1) == 0) return (top(x + (y >> 1)) + top(x + (y >> 1) + 1) + 1) >> 1;
        return (top(x + (y >> 1)) + 2 * top(x + (y >> 1) + 1) + top(x + (y >> 1) + 2) + 2) >> 2;
      end
      default: begin
        z = x + 2 * y;
        if (z > 2 * n - 1) return side(n);
        if (z == 2 * n - 1) return (side(n - 1) + 3 * side(n) + 2) >> 2;
        if ((z & 1) == 0) return (side(y + (x >> 1)) + side(y + (x >> 1) + 1) + 1) >> 1;
        return (side(y + (x >> 1)) + 2 * side(y + (x >> 1) + 1) + side(y + (x >> 1) + 2) + 2) >> 2;
      end
    endcase
  endfunction

endpackage
