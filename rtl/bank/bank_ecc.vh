// SEC-DED (64,57) layout

// Codeword position of data bit index, counting the Hamming positions 3 to 63
// that are not powers of two
function [5:0] ecc_position;
  input integer index;
  integer count;
  integer position;
  begin
    position = 3;
    for (count = 0; count < index; count = count + 1) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
    end
    ecc_position = position[5:0];
  end
endfunction
