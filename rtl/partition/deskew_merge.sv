// De-skew and merge: interleaves the four bank words of one chunk back into
// register byte order and sets the byte enables of the elements below the
// vector length. Output byte j of a chunk is element unit ec = j / eb, which
// sits in bank (ec + h) mod 4 at word byte (ec / 4) * eb + j mod eb.
module deskew_merge (
  input  logic [63:0]  bank_data [4],
  input  logic         field,
  input  logic [1:0]   eew,
  input  logic [5:0]   bytes,
  output logic [255:0] data,
  output logic [31:0]  byte_enable
);

  // one select per field and width
  logic [7:0] layout;

  always_comb begin
    for (int c = 0; c < 8; c++)
      layout[c] = ({field, eew} == 3'(c));
  end

  always_comb begin
    data = '0;
    for (int j = 0; j < 32; j++) begin
      for (int c = 0; c < 8; c++) begin
        int         bytes_per_element;
        int         unit;
        logic [1:0] bank;
        logic [2:0] offset;
        bytes_per_element = 1 << (c % 4);
        unit = j / bytes_per_element;
        bank = 2'((unit + c / 4) % 4);
        offset = 3'((unit / 4) * bytes_per_element + j % bytes_per_element);
        if (layout[c])
          data[8*j +: 8] = data[8*j +: 8] | bank_data[bank][8*offset +: 8];
      end
    end
  end

  // elements below the vector length
  always_comb begin
    for (int j = 0; j < 32; j++)
      byte_enable[j] = (6'(j) < bytes);
  end

endmodule
