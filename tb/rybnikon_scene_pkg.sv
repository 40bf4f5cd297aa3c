// Synthetic test scene and its [1 2 1] pyramid, bit for bit as the reference model makes them
`timescale 1ns / 1ps

package rybnikon_scene_pkg;

  localparam int WIDTH = 640;
  localparam int HEIGHT = 480;
  localparam int LEVELS = 3;
  // noise level above which a pixel of a dotted flat box is 129
  localparam int DOT_LEVEL = 200;

  typedef struct {
    int unsigned seed_a;
    int unsigned seed_b;
    int          motion_x;
    int          motion_y;
    int          flat_x0;
    int          flat_x1;
    int          flat_y0;
    int          flat_y1;
    bit          dots;
  } scene_t;

  function automatic int unsigned mix32(int unsigned value);
    value = value * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA77;
    value = value ^ (value >> 13);
    return value;
  endfunction

  // Negative lattice indices wrap as 32-bit two's complement before the multiply.
  function automatic int lattice(int unsigned seed, int i, int j);
    int unsigned hash;
    hash = (seed * 32'd73856093) ^ (unsigned'(i) * 32'd19349663) ^ (unsigned'(j) * 32'd83492791);
    return int'(mix32(hash) & 32'hFF);
  endfunction

  // x and y in 1/64 pixel, lattice spacing 2^scale pixels
  function automatic int noise(int unsigned seed, int scale, int x, int y);
    int shift;
    int i, j;
    longint size, fx, fy;
    longint sum;
    shift = scale + 6;
    size = 64'd1 << shift;
    i = x >>> shift;
    j = y >>> shift;
    fx = longint'(x) & (size - 1);
    fy = longint'(y) & (size - 1);
    sum = (size - fx) * (size - fy) * lattice(seed, i, j)
        + fx * (size - fy) * lattice(seed, i + 1, j)
        + (size - fx) * fy * lattice(seed, i, j + 1)
        + fx * fy * lattice(seed, i + 1, j + 1);
    return int'(sum >>> (2 * shift));
  endfunction

  // pixel (x, y) of image k, which has moved by k times the motion
  function automatic int pixel(scene_t scene, int image, int x, int y);
    int px, py;
    px = 64 * x - image * scene.motion_x;
    py = 64 * y - image * scene.motion_y;
    if ((px >>> 6) >= scene.flat_x0 && (px >>> 6) < scene.flat_x1 &&
        (py >>> 6) >= scene.flat_y0 && (py >>> 6) < scene.flat_y1)
      return (scene.dots && noise(scene.seed_a, 2, px, py) >= DOT_LEVEL) ? 129 : 128;
    return (3 * noise(scene.seed_a, 4, px, py) + noise(scene.seed_b, 2, px, py)) >> 2;
  endfunction

  // Pyramid of one image. Rows are made on first use, so a short run never builds the
  // parts of the image that it does not replay.
  class scene_pyramid;
    scene_t scene;
    int image;
    byte unsigned pixels [LEVELS][HEIGHT][WIDTH];
    bit made [LEVELS][HEIGHT];

    function new(scene_t scene, int image);
      this.scene = scene;
      this.image = image;
      foreach (made[level, row]) made[level][row] = 1'b0;
    endfunction

    function int value(int level, int row, int x);
      if (!made[level][row]) make_row(level, row);
      return int'(pixels[level][row][x]);
    endfunction

    function int horizontal(int level, int row, int x);
      int left;
      left = (2 * x - 1 < 0) ? 0 : 2 * x - 1;
      return value(level, row, left) + 2 * value(level, row, 2 * x) + value(level, row, 2 * x + 1);
    endfunction

    function void make_row(int level, int row);
      int above;
      int sum;
      if (level == 0) begin
        for (int x = 0; x < WIDTH; x++) pixels[0][row][x] = byte'(pixel(scene, image, x, row));
      end else begin
        above = (2 * row - 1 < 0) ? 0 : 2 * row - 1;
        for (int x = 0; x < (WIDTH >> level); x++) begin
          sum = horizontal(level - 1, above, x) + 2 * horizontal(level - 1, 2 * row, x)
              + horizontal(level - 1, 2 * row + 1, x);
          pixels[level][row][x] = byte'((sum + 8) >> 4);
        end
      end
      made[level][row] = 1'b1;
    endfunction
  endclass

endpackage
