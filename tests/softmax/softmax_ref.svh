// REFERENCE FUNCTIONS

// FP32 value of a chain sum, rounded to 24 significant bits with ties to even, in units of 2^-18.
function automatic longint ref_round(longint chain);
  longint magnitude;
  longint unit;
  longint rest;
  longint base;
  int lead;

  magnitude = (chain < 0) ? -chain : chain;
  lead = 0;
  for (int i = 0; i < 45; i++) begin
    if (magnitude >= (64'sd1 <<< i)) begin
      lead = i;
    end
  end
  if (lead <= 23) begin
    return chain;
  end
  unit = 64'sd1 <<< (lead - 23);
  rest = magnitude % unit;
  base = magnitude - rest;
  if ((rest > unit / 2) || ((rest == unit / 2) && ((base / unit) % 2 == 1))) begin
    base = base + unit;
  end
  return (chain < 0) ? -base : base;
endfunction

function automatic longint ref_floor(longint value);
  return value >>> 18;
endfunction

function automatic longint ref_ceil(longint value);
  return -((-value) >>> 18);
endfunction

// E4M3 code of a positive multiple of 2^-9 (given as 512 x P) that the format holds exactly.
function automatic int ref_encode(int scaled);
  int exponent;
  if (scaled < 8) begin
    return scaled;
  end
  exponent = 1;
  while (scaled >= (16 << (exponent - 1))) begin
    exponent++;
  end
  if (scaled % (1 << (exponent - 1)) != 0) begin
    $fatal(1, "ref_encode: %0d is not an E4M3 value", scaled);
  end
  return (exponent << 3) + (scaled / (1 << (exponent - 1))) - 8;
endfunction

// 512 x P of a positive E4M3 code up to 1.0.
function automatic int ref_decode(int code);
  int exponent;
  int mantissa;
  exponent = (code >> 3) & 15;
  mantissa = code & 7;
  if (exponent == 0) begin
    return mantissa;
  end
  return (8 + mantissa) << (exponent - 1);
endfunction

// 512 x P for q = floor(256 (s - M)), from the threshold table.
function automatic int ref_p_scaled(longint q);
  int normal_steps[8] = '{23, 64, 101, 135, 165, 194, 220, 245};
  int minus7_steps[4] = '{44, 118, 180, 233};
  int minus8_steps[2] = '{83, 207};
  longint k;
  int f;
  int count;

  k = q >>> 8;
  f = int'(q - 256 * k);
  count = 0;
  if (k > 0) begin
    $fatal(1, "ref_p_scaled: q = %0d above zero", q);
  end
  if (k == 0) begin
    return 512;
  end
  if (k >= -6) begin
    foreach (normal_steps[i]) begin
      if (f >= normal_steps[i]) begin
        count++;
      end
    end
    return (8 + count) << (k + 6);
  end
  if (k == -7) begin
    foreach (minus7_steps[i]) begin
      if (f >= minus7_steps[i]) begin
        count++;
      end
    end
    return 4 + count;
  end
  if (k == -8) begin
    foreach (minus8_steps[i]) begin
      if (f >= minus8_steps[i]) begin
        count++;
      end
    end
    return 2 + count;
  end
  if (k == -9) begin
    return (f >= 150) ? 2 : 1;
  end
  if (k == -10) begin
    return (f > 0) ? 1 : 0;
  end
  return 0;
endfunction

// q of an FP32 score (units of 2^-18) against an integer maximum.
function automatic longint ref_q(longint value, longint max_value);
  return (value >>> 10) - 256 * max_value;
endfunction

// 16-bit sum code of a 28-bit sum.
function automatic int ref_sum_code(longint sum);
  int lead;
  if (sum < 2048) begin
    return int'(sum);
  end
  lead = 11;
  while (sum >= (64'sd1 <<< (lead + 1))) begin
    lead++;
  end
  return ((lead - 10) << 11) + int'((sum >>> (lead - 11)) % 2048);
endfunction

// Chain sum for a score s, with random bits below 2^-8.
function automatic longint ref_chain(real score);
  longint chain;
  chain = longint'(score * 262144.0);
  chain = chain + longint'($urandom_range(0, 1023)) - 512;
  if (chain > 64'sd8796093022207) begin
    chain = 64'sd8796093022207;
  end
  if (chain < -64'sd8796093022208) begin
    chain = -64'sd8796093022208;
  end
  return chain;
endfunction
