// ---------------------------------------------------------------------------
// feature_reference_pkg.sv    reference record arithmetic and blob beats
// ---------------------------------------------------------------------------

package feature_reference_pkg;

  typedef struct {
    longint unsigned area;
    longint unsigned sum;
    int unsigned     peak;
    int unsigned     xmin;
    int unsigned     xmax;
    int unsigned     ymin;
    int unsigned     ymax;
  } record_t;

  localparam longint unsigned SUM_LIMIT = 64'hFFFF_FFFF;

  function automatic record_t from_run(int unsigned row, int unsigned first, int unsigned last,
                                       longint unsigned sum, int unsigned peak);
    record_t record;
    record.area = last - first + 1;
    record.sum  = sum;
    record.peak = peak;
    record.xmin = first;
    record.xmax = last;
    record.ymin = row;
    record.ymax = row;
    return record;
  endfunction

  function automatic int unsigned smaller(int unsigned a, int unsigned b);
    return (a < b) ? a : b;
  endfunction

  function automatic int unsigned larger(int unsigned a, int unsigned b);
    return (a > b) ? a : b;
  endfunction

  function automatic record_t combine(record_t a, record_t b);
    record_t record;
    record.area = a.area + b.area;
    record.sum  = (a.sum + b.sum > SUM_LIMIT) ? SUM_LIMIT : a.sum + b.sum;
    record.peak = larger(a.peak, b.peak);
    record.xmin = smaller(a.xmin, b.xmin);
    record.xmax = larger(a.xmax, b.xmax);
    record.ymin = smaller(a.ymin, b.ymin);
    record.ymax = larger(a.ymax, b.ymax);
    return record;
  endfunction

  // Blob beats
  function automatic logic [63:0] first_beat(record_t record);
    logic [63:0] beat;
    beat        = '0;
    beat[10:0]  = record.xmin[10:0];
    beat[21:11] = record.xmax[10:0];
    beat[32:22] = record.ymin[10:0];
    beat[43:33] = record.ymax[10:0];
    beat[59:44] = record.peak[15:0];
    return beat;
  endfunction

  function automatic logic [63:0] second_beat(record_t record, int unsigned label);
    logic [63:0] beat;
    beat        = '0;
    beat[31:0]  = record.sum[31:0];
    beat[54:32] = record.area[22:0];
    beat[63:55] = label[8:0];
    return beat;
  endfunction

endpackage
