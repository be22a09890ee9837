// Scorer definitions
package eru_score_pkg;

  import eru_pkg::*;

  // Pair order: (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  localparam int PAIRS = 6;

  // Separation p_j - p_i and length of one pair i < j; dx and dy are kept divided by 16, as columns and rows
  typedef struct packed {
    logic signed [5:0] columns;
    logic signed [4:0] rows;
    logic signed [7:0] dz;
    logic [10:0] length;
  } pair_t;

  // What every lane keeps of an event
  typedef struct packed {
    logic [7:0] weight_third;
    logic [7:0] weight_second;
    logic [3:0][12:0] energy;
    pair_t [PAIRS-1:0] pairs;
  } event_copy_t;

  // Precompute to scorer
  typedef struct packed {
    logic scored;
    logic [2:0] count;
    logic [14:0] total_energy;
    event_copy_t copy;
    staged_entry_t entry;
  } pair_entry_t;

  // Pair number of two distinct interactions
  function automatic logic [2:0] pair_number(input logic [1:0] first, input logic [1:0] second);
    logic [1:0] low;
    logic [1:0] high;
    low = first < second ? first : second;
    high = first < second ? second : first;
    case ({low, high})
      4'b00_01: pair_number = 3'd0;
      4'b00_10: pair_number = 3'd1;
      4'b00_11: pair_number = 3'd2;
      4'b01_10: pair_number = 3'd3;
      4'b01_11: pair_number = 3'd4;
      default: pair_number = 3'd5;
    endcase
  endfunction

  // Interaction order of an ordering, in lexicographic numbering
  function automatic logic [3:0][1:0] ordering(input logic four, input logic [4:0] index);
    int number;
    ordering = '0;
    number = 0;
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        for (int third = 0; third < 4; third++) begin
          if (first != second && first != third && second != third) begin
            if (four || (first < 3 && second < 3 && third < 3)) begin
              if (5'(number) == index) begin
                ordering[0] = 2'(first);
                ordering[1] = 2'(second);
                ordering[2] = 2'(third);
                ordering[3] = 2'(6 - first - second - third);
              end
              number++;
            end
          end
        end
      end
    end
  endfunction

endpackage
